Top clock tree balanced by construction
=======================================

The release 1.2 tree drove eight clock pins on the partitions' west edges.
Every branch point of a balanced tree over eight evenly spaced pins lies
over a partition, so the tree put a buffer (``clk_head_match``) in place of
one head's slot of wire, and a buffer speeds up from SS to FF more than a
wire does. The tree nets were routed anew with every build on M4 to M7 at
the default rules. In flat timing of the rebuilt release 1.2 row the eight
partitions' clock inputs spread by 9.5 ps at SS and 12.6 ps at FF, and in
the row's sign-off by up to 17 ps at FF. Adding 50 port buffers in the west
region moved partitions 4 and 6 by about 11 ps (runs/2026-12-21-west-port-buffers.rst).

Changes
-------

* The partition's clock pin is at its centre, on M5 between two M5 straps
  and between two of the row's M6 straps, 0.024 x 0.540 um. An opening of
  1.0 x 2.0 um keeps the partition's own M5 wiring off it, and the abstract
  leaves the same box open in its M5 obstruction. The partition roots its
  tree there.
* The centres of the eight partitions are a pitch apart, and the midpoints
  between neighbours lie in the channels. The top's tree has cells in the
  channels and regions alone, at fixed places mirrored about channel 3:
  four trunk cells from the west pin (west region, channels 0 to 2), a
  root pair in channel 3, repeaters in channels 2 and 4, node pairs in
  channels 1 and 5 and leaves in channels 0, 2, 4 and 6, each leaf driving
  the centre pins of the two partitions beside it. Every cell is
  BUFx12_ASAP7_75t_SL, and every net between channels is one 140 um run of
  M6 with one or two loads.
* The tree nets get a rule of double spacing, keep to M6 and M7 between
  channels and are routed first. The trunk runs one M6 strap pitch above
  the branches, so a pair of M6 straps lies between it and the west half's
  branches (R27).
* The top's registers tap the tree at the leaf level, on the west cell of
  node 1 through a repeater beside leaf 0 and a tap at the east end of the
  west region. Node 1's east cell carries a balance cell beside leaf 2, and
  node 5 carries the mirror image with a dummy tap in the east region, so
  every node cell and both halves drive the same loads (R24). The delay line
  after the tap stands in for a partition's own tree only.
* The delay line, the tap and the first two levels of the top's register
  tree are fixed in place and routed ahead of the signal nets, and the
  west-edge port buffers go in at placement, before the tree is built (R26).

Trials
------

Each was judged on the clock tree stage's estimate or on flat timing of the
routed row, before the next.

===========================================================  ==============================================  ===================================
trial                                                        result                                          next
===========================================================  ==============================================  ===================================
tap on node 1's own net, BUFx16f cells, rule of double       partitions 0, 1, 6 and 7 26 ps later than 2 to  the tap's load sat on one branch of
width and spacing                                            5 at SS (estimate); top registers +70 ps        node 1; feed the tap from a cell of
                                                                                                             its own
tap fed from channel 1 over 276 um                           pins within 2.9 ps at SS; the tap's transition  add a repeater in channel 0
                                                             148 ps at SS
feed and repeater, rule of triple width                      tree inputs up to 67 ps at SS; the router had   see below
                                                             written every tree wire at the least width
spacing rule alone, root and node cells in pairs             one-load nets 48 to 52 ps, two loads 59 ps,     lighter input cells, fewer loads
                                                             three loads 71 ps at SS
BUFx12 (1.2 fF input) at every level, tap on node 1's west   tree inputs at most 55.2 ps at SS; pins within  delay line set at SS and FF
cell with balance cells                                      2.7 ps at SS and 2.1 ps at FF                   together
===========================================================  ==============================================  ===================================

ASAP7's M6 and M7 allow widths of 0.032, 0.16, 0.288 um and up, and the
router keeps a rule whose width is not in that table at the least width
and writes it as taper, without its spacing either (3,474 um of tree wire
so). Twice the width (0.064 um) is not a legal width there. The tree nets
therefore keep the least width with twice the spacing, which the router
then held on all but 39 um near the pins. The transition target was met by
the tree's cells and loads instead.

The delay line is set at SS and FF together from flat timing. Swapping one
cell at a time on the routed row gave each cell's share: a BUFx2 adds 15.3
(SLVT), 18.2 (LVT) or 23.3 ps (RVT) at SS and 9.2, 10.2 or 12.0 ps at FF,
and the last cell's Vt moves SS about three times as far as FF, through the
edge it gives the top's register tree.

Stability
---------

Two rows were built from the same partition, one without and one with the
west-edge port buffers (226 cells in the west region). ``scripts/clock_tree.py
--reference`` compared their flat timing.

==========================  ============  ============
figure                      move at SS    move at FF
==========================  ============  ============
partition clock inputs      0.1 ps        0.0 ps
top registers' mean         -1.0 ps       -0.3 ps
==========================  ============  ============

Both lie within the 2 ps of the target.

Before and after
----------------

Flat timing of the routed row, functional mode, derates off for the tree's
figures (``make check-flat check-tree``), and the row's sign-off; release
1.2 is its design rebuilt from commit 45fa6a7, release 1.3 the clean
checkout of commit 17d6729.

=================================================  =======================  =======================
figure                                             release 1.2              release 1.3
=================================================  =======================  =======================
partition clock inputs, spread at SS               9.5 ps                   1.9 ps
partition clock inputs, spread at FF               12.6 ps                  1.4 ps
top registers' mean against partitions', SS        +6.5 ps                  +1.5 ps
top registers' mean against partitions', FF        -6.4 ps                  -2.3 ps
worst tree input transition at SS                  75.5 ps (tap and leaf 0) 55.1 ps (leaf 4)
partition clock pin transition at SS               12.7 to 13.3 ps          40.1 to 41.5 ps
insertion to the partitions' registers, SS         583.7 ps                 558.5 ps
insertion to the partitions' registers, FF         401.5 ps                 378.0 ps
partition's own insertion, SS (views)              189.3 to 262.3 ps        153.4 to 222.8 ps
partition's own insertion, FF (views)              122.9 to 166.6 ps        97.4 to 141.6 ps
skew across the block, SS and FF                   51.6 and 40.5 ps         54.3 and 35.8 ps
row sign-off setup at SS                           +11.2 ps                 +48.6 ps
row sign-off hold at FF                            +0.4 ps                  +3.9 ps
=================================================  =======================  =======================

Input classes at FF, release 1.3, worst over the eight partitions. The
sign-off on the partition's views reads every class 8.3 to 12.7 ps worse
than flat timing, never better.

====================  ========  =========================  =====================
class                 margin    flat timing, hold at FF    row sign-off, hold at FF
====================  ========  =========================  =====================
nlink_out_credit      34        +14.9 ps                   +6.6 ps
slink_out_credit      43        +29.2 ps                   +16.5 ps
nlink_in_flit         35        +23.4 ps                   +15.1 ps
slink_in_flit         25        +16.0 ps                   +7.6 ps
nlink_in_valid        22        +14.9 ps                   +6.4 ps
slink_in_valid        20        +16.4 ps                   +3.9 ps
inj_data              36        +24.7 ps                   +16.3 ps
inj_valid             21        +19.3 ps                   +9.2 ps
ej_ready              22        +18.4 ps                   +10.0 ps
====================  ========  =========================  =====================

For the north link credit into partition 2 (an earlier build of the same
design) the 4.5 ps between the two on the same parasitics came from the
view's hold constraint at the pin, 45.8 ps against 39.7 ps for the worst
flat endpoint: the view holds the worst of every register behind the pin,
characterized from the partition's own ideal clock edge and looked up at
the leaf's transition, less 1.3 ps because the views' port reference is the
top's registers' mean alone. The sign-off's own extraction took 6 ps more.
The view's clock pin transition and load were not varied one at a time.

Hold floor
----------

The 5 ps floor on the row's sign-off hold was tried three ways, each on a
rebuilt partition and row.

==========================================================  ==================================
attempt                                                     row sign-off hold at FF
==========================================================  ==================================
margins from flat timing with a 19 ps reserve               +4.3 ps, north link flits
8 and 3 ps more on the two weakest classes                  +3.9 ps, south link valids
BUFx8 in place of the delay line's last BUFx6f, for a       top registers 5.3 ps early at SS,
later edge at FF                                            which broke the tree's target; dropped
==========================================================  ==================================

Every change of the partition's input margins moved the partition's own
tree by 14 to 20 ps at SS, because its tree builder spends skew on timing
within its bound, and the delay line had to be set again each time.


Not checked
-----------

The stability pair was built on the partition with the new hold margins
before the last change to its clock pin's opening (which moved no cell);
the release layout itself was not built twice. The tree's coupling to the
signal wires beside it was judged only through extracted timing, not
measured net by net.
