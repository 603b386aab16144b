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
