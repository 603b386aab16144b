Hold at the partition inputs that the row drives
================================================

The row's inputs for the PE ports and the north and south links go straight
onto partition pins, because the partitions lie under the row's pins and
the row has no room for a buffer on those nets. Flat timing of the routed
row missed hold on them, worst on the link valids into the input buffers'
counters::

    g_part[2].u_part/u_router.g_link[0].u_buffer.count_q[2]$_SDFFE_PP0P_/D   905.28  839.72  -65.56 (VIOLATED)

The row's own timing on the partition views read -93 ps at SS and -62 ps
at FF.

Cause
-----

The row's input delays count from the mean clock arrival of its registers,
early-derated for hold, and the partition's register is late-derated over
the whole path from the clock pin of the row. Alone, the partition sees
those derates over its own 368 ps of insertion. In the row both ends lie
about 850 ps down the tree at SS, and the timer gives no credit for the
common part of a reference pin's clock path, so the derates cost
0.10 x (850 - 368) = 48 ps that the partition never repaired.

Fix
---

The partition's SDC gives every input driven from the row or a neighbour
partition (inj, ej_ready, the north and south link inputs and credits, the
east and west link inputs, the chains and the scan segments) a -min input
delay of -50 ps, so the partition's own hold repair adds the delay. The
sign-off limit only asks for a -min of 0 or less.

Hold repair alone put the delay in front of every register such an input
reaches (six buffer entries per flit bit). At -110 ps it stopped at its
buffer limit with 3,400 buffers and -168 ps left; at -80 ps, with the limit
raised to 50%, it inserted 8,642 and still ended at -131 ps. The clock
tree stage now pads each such input once, behind its port buffer, with one HB2xp67 a
round while the port misses hold and keeps 60 ps of setup slack for
another, and hold repair mends the rest:

::

    hold pads: round 0, 510 ports padded
    hold pads: round 1, 478 ports padded
    hold pads: round 2, 373 ports padded
    hold pads: round 3, 78 ports padded

The margin is limited by setup on the same inputs: the valids and credits
feed the input buffers' clock gates, and the status inputs feed the status
adders, whose long and short paths start at the same pin. Trials at the
clock tree stage, from the same placement, with pads that kept 30 ps of
setup slack:

===========  ===============  ===============  ==========
-min         block setup      block hold       design area
===========  ===============  ===============  ==========
-35 ps       -3.0 ps          +1.7 ps          6,089 um2
-50 ps       -4.2 ps          +6.7 ps          6,180 um2
-60 ps       -3.6 ps          -34.5 ps         6,225 um2
-70 ps       -62.7 ps         -16.3 ps         6,273 um2
-80 ps       -11.8 ps         -62.0 ps         6,327 um2
===========  ===============  ===============  ==========

We kept -50 ps.

Results
-------

Flat timing of the routed row (scripts/flat_timing.tcl through
``make opn_row_flat``, both netlists with each partition's parasitics),
functional mode, and the row's own sign-off timing on the partition views:

===========================  ==================  ==================
                             before              after
===========================  ==================  ==================
flat hold, SS                -49.2 ps            +34.0 ps
flat hold, FF                -41.2 ps            +8.2 ps
flat setup, SS               -506.0 ps (row_id)  -66.1 ps
flat setup, FF               -49.5 ps            +131.2 ps
row sign-off hold, SS        -93.3 ps (flow)     -26.5 ps
row sign-off hold, FF        -62 ps (flow)       -25.8 ps
partition sign-off setup     +32.9 ps            +2.1 ps
partition sign-off hold      +6.8 ps             +6.3 ps
===========================  ==================  ==================

Flat hold now passes at both corners. The pads turned part of the hold
misses into setup misses of the same inputs at SS: flat timing reads
-66.1 ps from the north link credit into the west input buffer's request
register, and the row's own timing misses setup on the credit inputs by
29 ps. The window between setup and hold on these inputs is short by about
60 ps at the row, because both checks count from one mean arrival with 5%
derates over 950 ps of insertion, while the partition, alone, counts from
its own mean over 368 ps. Moving the top's registers only trades one check
for the other (see 2026-12-20-row-constraints.rst). The mesh link flits and
valids take the base revision's 45% at the row, which removed their setup
misses. The credits, inject and eject inputs keep their budgets and stay
open: they need a decision at the row on how its ports that meet partition
pins are budgeted.

Hold in the row's timing on the partition views reads worse than flat
(-25.8 ps against +8.2 ps at FF); the views were not checked further.
