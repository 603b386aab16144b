# STRIP
# Both levels share these: the partition's outline is derived from them and
# the row places its partitions with them.

set strip_aspect 12.0                     ;# row width over height
set partition_count 8
set west_region 40.176                    ;# bridge, allocator, register port
set channel 10.368                        ;# between partitions, at most 12 um
set east_region 10.368                    ;# link ties and the scan turn

# The row's M6 straps cross every partition; the partition's clock pin
# lies between two of them.
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
