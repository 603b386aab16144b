Sign-off runs of both levels
============================

Partition
---------

The first whole run (excerpts/opn_part-signoff-1.txt, an earlier build
at depth 6) passed slack, DRC, LVS, IR, power, routing and both
equivalence checks, and failed on three points:

::

    fail slew/func/SS: 36 pins over; worst rebuffer49/A 0.3747 ns (at most 0.32)
    fail port_buffers: 71 ports meet logic with no buffer or pad between: cfg_in_col[0], ...
    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.sync_q (clk)

Its bench, coverage, gatesim and mutant failures came from testbench files
that were being edited while it ran, and are not design faults.

The raw reset now has its crossing entry, every input keeps a buffer
through repair, and the scan enable tree is repaired with its case
analysis lifted (2026-12-20-partition-size.rst). The second whole run,
on the build of commit bc27f14, passed every check:

::

    SIGNOFF PASS opn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  =============  =============
figure                          first run      second run
==============================  =============  =============
setup slack at SS               +32.9 ps       +2.1 ps
hold slack (worst corner)       +6.8 ps        +6.3 ps
utilization                     58.3%          51.9%
die                             117.9 x 88.8   127.9 x 95.6
IR drop                         0.20%          0.41%
power (workload)                23.9 mW        23.8 mW
checks failed                   7              0
==============================  =============  =============

Setup slack fell because the larger outline lengthens the routes and the
hold pads at the row-driven inputs take setup slack from those paths.

Row
---

The first whole run of the row (excerpts/opn_row-signoff-1.txt) passed 25
checks, DRC included (193 of 963 windows, 48 minutes). It failed on
parasitics, electrical, slack and levels. On the final build every group
but DRC, coverage, mutants and gate-level simulation ran
(excerpts/opn_row-signoff-2.txt); the level check now passes on the signed-off
partition, and three checks still fail:

::

    fail SS: 7360 of 14843 loaded nets have no or partial parasitics (unrouted or open?): ej_data[0], ...
    fail port_buffers: 7409 ports meet logic with no buffer or pad between: ej_data[0], ...
    fail setup/func/SS: -0.04559 ns (at least 0), nlink_out_credit[7] to g_part[7].u_part/nlink_out_credit
    fail hold/func/SS: -0.030972 ns (at least 0), slink_in_flit[132] to g_part[2].u_part/slink_in_flit[4]

The first two follow from the plan's floorplan, in which the row's north
and south pins are the partitions' pins. The routing check traces those
nets closed and LVS passes, but the nets carry no wire, so the parasitics
check reads them as unannotated, and the port buffer check does not look
into the partition, where each of these pins has its buffer. Both stand in
signoff/pending as faults of the command, with the routing, LVS and the
partition's own port buffer check in their place.

The slack misses are real. Both checks count from the row's mean clock
arrival, and the 5% derates over about 950 ps of insertion leave the
pin-to-pin inputs a window about 60 ps short of the setup and hold needs
together. Two attempts so far: the partition's -50 ps input hold margin
with pads (hold from -93 to -26.5 ps), and the base revision's 45% on the
incoming link data, which leaves the setup miss on the credit inputs alone
(-29.0 ps, -45.6 ps after the grid change below moved the row's tree). A
shorter row tree, which shrinks the derated part, is the next attempt.

IR drop
-------

Once the partition's own run was found, the row counted its power
(8 x 23.8 mW) and the static drop rose past the row's 1% share::

    fail drop/VDD: 1.5556 % (at most 1), 10.9 mV at g_part[2].u_part (380.508, 69.32)

With the partition's 0.41% that is 1.97% of the row's 2%, but the split
gives each level 1%. The M6 straps now run at a 2.7 um pitch and the M7
straps at 5.4 um (5.4 and 10.8 before), and the drop reads 0.82% (5.7 mV).
DRC has not been run on the denser grid.
