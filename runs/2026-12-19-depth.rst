First synthesis and the buffer depth
====================================

We synthesized both levels at every buffer depth from 3 to 6 at the SS
corner, with ideal clocks and the wire estimate of synthesis, to choose the
depth that brings the row nearest its estimate of 205,000 cells
(8 x 24,000 for the partitions and 12,500 for the top's own logic).

=====  ==========  ==========  ==============  ==========  ===========
depth  partition   partition   partition area  top's own   row total
       cells       flops       (um2, cells)    cells       cells
=====  ==========  ==========  ==============  ==========  ===========
3      8,896       3,391       1,528           3,161       74,329
4      10,143      4,035       1,806           3,331       84,475
5      11,032      4,660       2,019           3,438       91,694
6      12,048      5,285       2,255           3,503       99,887
=====  ==========  ==========  ==============  ==========  ===========

Cell counts include buffers and ties. The four SRAMs add 2,752 um2 of macro
area to each partition.

Depth 6 is the nearest, so the package sets it. Even there the row is 49% of
the estimate: the partition is 12,048 cells against 24,000, and the top's own
logic 3,503 against 12,500. The plan's figures assumed more logic per unit
than the RTL needs. We add nothing to reach the estimate, and the targets
table reports the measured counts.

Depth changes only the input buffers, inject FIFOs and the matching queue.
The testbench's workload kept link_rate_pct and match_rate_pct at 100 at
depths 3 and 6, run on a private copy of the package.
