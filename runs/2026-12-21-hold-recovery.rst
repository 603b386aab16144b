Hold-fix recovery in the partition
==================================

A quarter of release 1.1's partition cells were hold-fix cells, and the
delay they add at SS left the second floorplan's revision at +0.4 ps of
setup. Release 1.2 takes them out at their causes. ``make check-hold-cells``
(``scripts/hold_causes.py``) traces each cell named ``hold*`` to the pins it
ends on and to the startpoints of its fan-in. It fails above 3,500 cells, and
on a DEF where one hold cell is a NAND gate (``make own-checks-bad``).

Causes
------

On the release 1.1 partition (5,801 cells, the check fails):

::

  scan                                                 1476
  input                                                3175
    input: inj_data                                    1329
    input: north/south link flits                       864
    input: east/west link flits                         718
    (chains, readies, valids and credits the rest)
  internal                                             1150

Scan links. The segments were stitched before the clock tree, and 4,477 of
the 6,086 links joined flops on different leaves. At FF such a link sees up
to 25 ps of skew against 37 ps of clock to QN, and the 8 ps hold uncertainty
with the flow's 6 ps margin left it short:

::

  u_match.u_queue.g_entry[3].flit[47]/QN -> hold9321 (BUFx2) -> noroom_count[1]/SI
  launch leaf clkbuf_leaf_2 at 136.9 ps, capture leaf clkbuf_leaf_44 at 153.7 ps
                                 20.4   slack (MET), with one hold cell

Inputs. The east and west link inputs kept 50 ps of hold margin, as if the
timer gave no credit for the two partitions' common clock path, but flat
timing of the row read 104 to 140 ps of hold slack on them at FF: the
neighbour's clock to output and port buffers come before any change. The
row-driven inputs' margins had been set on the partition's views so that
about 7 ps remained at the row.

Changes
-------

* Each scan segment is ordered anew once the tree stands, one leaf after
  another (commit d6ce5f8): links between leaves fall to 1,083. Shift-mode
  hold is repaired with the shift mode's constraints at the flow's 6 ps
  margin.
* Hold repair may use the HB1xp67 to HB4xp67 delay cells in LVT and SLVT;
  each input pad is the smallest SLVT delay cell that covers the port's miss
  (commit c9fab6f). The table of delay against setup cost is in the spec.
* The row-driven inputs' margins are their release 1.1 flat need at FF plus
  a reserve of 20 ps, and the neighbour inputs take none (commit 46c19d2).

Result
------

On the released layout (clean checkout of commit 4ae5e6e, sign-off runs
with ``--record``):

::

  hold-fix cells: 3123 of 63565 components (release 1.1: 5801)
    scan                                                  385 (1476)
    input                                                2179 (3175)
      input: inj_data                                    1329 -> 1242
      input: north/south link flits                       864 -> 606
      input: east/west link flits                         718 -> 260
    internal                                              559 (1150)

===============================  ==============  ==============
partition                        release 1.1     release 1.2
===============================  ==============  ==============
hold-fix cells                   5,801           3,123
placed cells                     24,542          21,481
cell area (um2)                  3,892.6         3,628.8
utilization                      51.1%           49.1%
logic power (mW)                 3.25            3.15
setup at SS, sign-off (ps)       +13.9           +18.2
hold at FF, sign-off (ps)        +7.6            +10.0
===============================  ==============  ==============

The logic power is the sign-off's power less the SRAMs' (clock 1.00,
sequential 1.27, combinational 0.88 mW). The utilization now lies below the
spec's band of 52% +-2 points, in the outline that was fixed at RTL freeze.

At the row, the second floorplan's setup at SS rose from +0.4 to +8.8 ps,
and the base's hold at FF fell from +7.9 to +0.4 ps: the reserve of 20 ps
assumed that the row's sign-off reads the inputs 12 ps worse than flat
timing, as in release 1.1, and on this layout it reads them 17 ps worse.

==============================  ============  ============  ============
sign-off                        base          second        metal
                                              floorplan
==============================  ============  ============  ============
setup at SS (ps), release 1.1   +19.8         +0.4          +0.3
setup at SS (ps), release 1.2   +11.2         +8.8          +8.8
hold at FF (ps), release 1.1    +7.9          +8.3          +8.3
hold at FF (ps), release 1.2    +0.4          +0.9          +0.8
top placed cells, release 1.2   5,382         5,383         5,383
row placed cells, release 1.2   177,230       177,231       177,231
==============================  ============  ============  ============

The row's logic draws 26.5 mW (the top's 1.26 mW and eight partitions at
3.15 mW) and its SRAMs 160.2 mW. Flat timing of the base reads +20.8 ps of
setup at SS and +8.5 ps of hold at FF.

Attempts on the 5 ps floor
--------------------------

The release's layout meets hold at the row by +0.4 ps on the north link
flits into partition 1, against the 5 ps floor. Three attempts moved the
miss rather than removing it, each judged on the row's and the second
floorplan's sign-off slack (``--only slack``):

=========================================  ==============  ===============  ==================================
attempt                                    row hold (ps)   ECO setup (ps)   worst
=========================================  ==============  ===============  ==================================
release 1.2: margins from flat + 20 ps     +0.4            +8.8             north link flits, partition 1
margins +5 to +8, repair pads only misses  -7.0            +5.6             eject readies, partition 1
pads at the registers for readies and      -10.3           +3.1             south valid, partition 1
credits, valids' margins raised
lighter match buffer in the top tree       -1.5            -9.4             partition 2 hold, partition 7 setup
=========================================  ==============  ===============  ==================================

Two causes remain. The row's sign-off reads the partitions' inputs 17 ps
worse at FF than flat timing of the same layout, in the top tree's delay to
the partition pins, where flat timing of the same parasitics reads 27 ps less
at partition 1. And the top tree's eight partition pins spread by up to
17 ps at FF in sign-off, the odd partitions latest: their head lies a slot
of wire farther from the trunk, and the buffer that stands in for that wire
on the even side speeds up more from SS to FF than the wire does. The
spread takes the same picoseconds from the hold of the latest partition and
from the setup of the earliest. A swap of the leaves to slower threshold
voltages (same footprint, no new wire) was tried in the flow's own timing:
it narrowed the spread at SS but not at FF, since a cell slows more at SS.

A rebuild of the row with the west-edge port buffers (runs/2026-12-21-west-port-buffers.rst)
moved partitions 4 and 6 about 15 ps earlier and the top's registers later,
which took the second floorplan's setup to -23.9 ps on the inject data into
partition 6. That layout is not released.

Not checked
-----------

* Partition 1's inputs were not given their own margin: every partition is
  the same block, and the partitions differ only in the top tree's arrival.
* The balancing of the top tree by slower leaves was judged in the flow's
  own timing alone, not in a sign-off run.
* The per-class margins were not iterated on the released layout; each
  layout of the partition moves the row's figures by up to 10 ps a class.
* DRC coverage on this layout is in the README.
