Partition outline and the congestion above the bank pairs
==========================================================

The partition outline was a fixed height of 92.07 um with the width taken
from the netlist's area. At depth 6 that gives a strip of about 10.3:1
instead of 12:1. The floorplan now derives both sizes from the two
conditions of the plan: the row (west region, eight partitions, seven
channels and east region) is 12 times as long as it is high, and each
partition holds its cells and macros at 52% utilization. With the fixed
width W0 = 40.176 + 7 x 10.368 + 10.368 um and the partition area A, the
height is the positive root of 12 h^2 - W0 h - 8 A = 0, rounded up to whole
rows. The row takes the same height from the partition's LEF.

Floorplan log of the depth-6 netlist::

    floorplan: cells 2632.0 um2, macros 2809.0 um2, partition area at 52% 10463.3 um2
    floorplan: height 88.807 um exact, 327 rows, outline 117.936 x 88.830 um
    floorplan: row 1066.608 x 88.830 um, aspect 12.01

Congestion
----------

At depth 4 the global route after placement had 11% of the die over
capacity, worst at the north-east corner of bank pair 0 (124%). The macros
block M1 to M4 over their full 42 um height, so every net between the
centre and the eject pins over a pair, and every net out of a pair's pin
channel, turns east or west in the rows just above the macros. The derived
outline is 15 um wider, which widens the gap between the two pairs from
15.8 to 30.9 um, and the over-capacity area fell to about 3%.

We then judged each idea at global route:

===========================================  ==================  ==============  ==========================
run                                          over capacity       tightest gcell  result
===========================================  ==================  ==============  ==========================
depth 4, 102.8 x 92.1 um, placement          11.0% of the die    124%            reference
depth 6, derived outline, placement          2.6 to 3.2%         125 to 131%     kept
rows kept free 8 um above the macros         3.1%                114%            dropped, no gain
rows kept free 12 um above the macros        3.8%                114%            dropped, worse
routability-driven placement                 2.6%                131%            dropped, no change
route stage, layer adjustment 0.25           overflow ~500       n/a             failed (GRT-0116)
route stage, layer adjustment 0.10           no overflow         117%            kept
===========================================  ==================  ==============  ==========================

A wider halo only moves cells into the same rows, so the free tracks over
the corners stay the same. The stock reserve of 25% on every layer is what
overflowed at the route stage. With 10% the global route ends without
overflow, and the detailed router converged to no violations in five
iterations (about two and a half minutes on 8 threads), so the reserve was
not needed for pin access on M2 to M5. The tightest gcells still sit at the
inner top corners of the pairs (74.1, 43.3 um).

Not tried: moving the eject pins over the pairs toward the centre, which the
row's pins would have to follow.
