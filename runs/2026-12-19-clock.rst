Clock trees of the partition and the row
========================================

Partition
---------

The tree is built on M4 and M5 and estimated with M5's resistance, with
BUFx4 to BUFx12 and a skew bound of 25 ps. The four SRAM clock pins are
taken off the clock net before the tree is built and joined afterwards to
the register leaf net whose driver is nearest each pin.

The first version of that join took any net with a register clock pin as a
leaf, which included nets high in the tree that also feed clock gates. Two
SRAMs landed on such a net and were clocked 100 ps after the source, 320 ps
ahead of the registers around them; hold repair then inserted 3,210
buffers. Only nets that drive register clock pins alone now count as
leaves, and the SRAMs sit 9 to 16 um from their leaf drivers.

Tree as built (SS)::

    Latency 363.7 - 372.3 ps, skew 8.6 ps, largest slew at a register 37.8 ps, wire 14528 um

=============================  =============  =============
after routing                  SS             FF
=============================  =============  =============
insertion (derated min, max)   318 to 414 ps  171 to 222 ps
setup WNS                      +28.3 ps       +193.4 ps
hold WNS                       +17.6 ps       +7.4 ps
=============================  =============  =============

Most hold buffers sit on scan-in pins: a chain's Q to SI path has a few ps
of hold slack once the tree is built, and the margin of 6 ps is kept for
flat timing of the row.

Row
---

The trunk runs from the west clock pin through a repeater in each of
channels 0 to 2 to the middle channel between partitions 3 and 4. From
there the branches go to channels 1 and 5 (256.6 um each way), then to
channels 0, 2, 4 and 6 (128.3 um each way), and each of those drives the
clock pins of the partitions on either side of it. Every path has seven
BUFx12 cells. The clock pins lie 5.2 um east of a channel, so the last wire
is 5 um to one partition and 123 um to the other; the flat spread across
all eight partitions is 53 ps at SS.

The top's 1,280 registers hang on the node of channel 0 through a tap, a
short delay line and a tree of their own. Their clock gates' trees are
built one by one, and were first one gate and two levels deeper than the
free registers, so the top alone spread over 136 ps. The gates now sit on
the tap's own net, and the top's spread fell to 15 ps.

The delay line was set by flat timing of both routed netlists with each
partition's SPEF, derates off:

==========  ==================  ==================  ===========  ===========
line        top mean, SS        partitions, SS      spread, SS   spread, FF
==========  ==================  ==================  ===========  ===========
0 buffers   768 ps              833 to 886 ps       140 ps       62 ps
1 buffer    903 ps              833 to 886 ps       75 ps        39 ps
2 buffers   927 ps              836 to 889 ps       97 ps        49 ps
4 buffers   963 ps              823 to 879 ps       145 ps       75 ps
==========  ==================  ==================  ===========  ===========

One buffer is kept. On the final partition (with port buffers and the
repaired scan enable tree) the flat figures are:

::

    flat clk arrival at ss, top: 1280 pins, earliest 885.3, mean 896.5, latest 907.3, spread 22.0 ps
    flat clk arrival at ss, partitions: 41898 pins, earliest 818.4, mean 835.7, latest 856.2, spread 37.8 ps
    flat clk arrival at ss, all: 43178 pins, earliest 818.4, mean 837.5, latest 907.3, spread 88.9 ps
    flat clk arrival at ff, all: 43178 pins, earliest 464.3, mean 474.4, latest 511.8, spread 47.5 ps

The top's registers sit 61 ps after the partitions' mean at SS and 30 ps
at FF. A late top is the safe side for the row's port budgets, whose
reference is the top's own mean, but it leaves only 11 ps of the 100 ps
at SS.

Moving the clock gates onto the tap net costs the gates' enables time: the
gate is clocked about 200 ps ahead of its registers. The worst setup path
of the row's own logic is now s_axis_tkeep into the input beat gate
(-52 ps at SS in the row's timing on the partition views). Flat timing
reads that path better; its worst clk endpoint is a link input of
partition 6 at -2 ps.

Open
----

Inputs of the row that go straight to partition pins miss hold: flat
timing gives -66 ps at SS and -40 ps at FF, and the row's own timing on the
partition views -93 and -62 ps. The input delay counts from the top's mean
clock arrival, early-derated, and the partition's register from its own
path, late-derated. Over about 850 ps of insertion the two derates alone
are worth about 85 ps, and no cell is shared between the reference and the
capture path. Repair at the row cannot help, because those nets run from
the port straight onto the partition pin. This needs either hold margin at
the partition's inputs or a decision on the row's minimum input delays.

The row's setup misses of -488 ps (SS, route stage) and -421 ps (SS, flat)
are on row_id into the reg_clk registers, whose budget counts from the
clk mean arrival under a max delay of one period; that is a constraint to
be corrected, not a layout miss.
