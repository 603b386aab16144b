Sign-off from a clean checkout
==============================

``make -k signoff`` ran in a fresh clone of commit 40ce965, with ``build/``
empty: synthesis, both levels' layout to GDS and views, the sign-off command
on the partition and then on the row, the own checks, their bad inputs and
the report of the revision's budgets. The partition's run passed. The
row's first run failed one item only, a stale row of ``signoff/pending``
(``nothing fails under the pending row opn_row:slack``), so it was stopped,
the row removed (commit 17b3753, which changes no input of the layout), and
the row's sign-off and everything after it ran again on the same layout.
Between the two levels the clone also took commit 203f523, which lets the
scan shift check follow chains through up to 64 buffers.

Partition
---------

::

    PASS  slack        39 of 39 items passed, 158 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  ir           2 of 2 items passed, 915 s
    SIGNOFF PASS opn_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock is not applicable in a clone outside the project's folder; run in
the project's own checkout, ``signoff run --only lock`` passes at both
levels.

Row
---

::

    OPEN  parasitics   0 of 3 items passed, 47 s
    PASS  slack        39 of 39 items passed, 54 s
    OPEN  electrical   12 of 13 items passed
    PASS  drc          3 of 3 items passed, 1651 s
    SIGNOFF OPEN opn_row (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two open checks are the listed faults of the command at a row whose
pins lie on its partitions' pins (``signoff/pending``).

=============================  ==================  ==================
figure                         opn_part            opn_row
=============================  ==================  ==================
setup slack at SS              +20.9 ps            +26.4 ps
hold slack at FF               +8.1 ps             +3.9 ps
hold slack at SS               +38.5 ps            +30.2 ps
utilization                    51.5%               n/a
die                            133.92 x 99.36 um   1,194.48 x 99.36 um
IR drop                        0.44%               0.69%
power (workload)               23.3 mW             187.8 mW
clock latency (sign-off)       240 ps              593 ps
placed cells                   25,499              5,283 of its own
coverage, lines and branches   99.1%, 99.3%        100%, 100%
mutants caught                 29 of 30            29 of 30
=============================  ==================  ==================

Against the previous record (runs 2026-12-20, sign-off), the row's setup went
from -45.6 to +26.4 ps and its hold from -31.0 to +3.9 ps (see
2026-12-20-row-clock-tree.rst). Power and IR rest on the SRAM's typical-only
model and are estimates.

Own checks
----------

All pass on the same layout, and each fails on its bad input:

::

    PASS scan_shift opn_part: 16 chains, 6060 flops
    PASS scan_shift opn_row: 9 chains, 49830 flops
    PASS opn_row with 8 partitions: 209275 cells, RVT 115908, LVT 68518, SLVT 24849, SLVT share 11.9% (limit 35%)
    PASS strip aspect: 1194.480 x 99.360 um, 12.02:1 (about 12:1, +-10%)
    PASS skew func ss clk: insertion delay 549.3 to 618.0 ps (mean 590.1) over 49436 clock pins, skew 68.8 ps (at most 100)
    PASS skew func ff clk: insertion delay 373.1 to 426.7 ps (mean 404.1) over 49436 clock pins, skew 53.6 ps (at most 100)
    PASS slack func ss setup: WNS 13.2 ps, TNS 0.0 ps
    PASS slack func ff hold: WNS 7.9 ps, TNS 0.0 ps
    FAIL skew func ss clk: insertion delay 549.3 to 690.8 ps (mean 599.9) over 49436 clock pins, skew 141.5 ps (at most 100)
    PASS skew: the check failed as it must

Flat timing in shift mode passes at both corners (hold +32.2 ps at SS,
+7.9 ps at FF); its skew is measured in functional mode only, because the
timer passes no edge through a clock gate held enabled by ``scan_en``.

Revision budgets
----------------

``make report-revision-budgets``, flat timing at SS with the second
floorplan's budgets, reads:

=========================  ============  ==========
inputs                     setup         hold
=========================  ============  ==========
``nlink_out_credit``       -25.4 ps      +90.5 ps
``slink_out_credit``       -25.2 ps      +86.2 ps
``nlink_in_*``             -27.3 ps      +99.5 ps
``slink_in_*``             -27.8 ps      +84.4 ps
``inj_data``               -22.8 ps      +120.2 ps
``inj_valid``              -18.2 ps      +127.0 ps
=========================  ============  ==========

The base revision meets its own budgets with the same layout. The hold
figures are at SS; the hold buffers that these inputs carry are sized for
FF, where flat hold is +7.9 ps.

Mutants
-------

The sign-off runs left two survivors at the partition's level that the
testbench now answers, and two at the row's that cannot be answered:

* Partition, the inverted start-credit condition of the matching unit's
  input queue, and an inverted reset bit of the status chain's noroom
  register. Commit c720d6c adds the checks that kill them (a function run
  of ``signoff --only design,bench,coverage,mutants`` then reads 30 of 30,
  20 of 20 in control).
* Row, the register front end's reset synchronizer with the test-mode OR
  input stuck at 0. The synchronized reset differs only while the
  synchronizer's output is 1 and ``reg_rst_n`` is 0, a state that the
  asynchronous clear of that same synchronizer never allows.
* Row, the reset value of partition 0's outgoing column. It travels east only
  in configuration words whose valid bit is 0, and no field of such a word is
  used, so no port of the row changes.
