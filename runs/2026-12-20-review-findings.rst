Findings of the release 1.0 review
==================================

Three of the checks needed work after release 1.0: the sign-off command's
sdc check did not hold the second floorplan's revision to its budgets,
flat timing of the row reported drivers without parasitics, and the outline
check held the partition's utilization to a tolerance that nothing derived.

Revision budgets in the sdc check
---------------------------------

The revision's budgets (mesh links 55%, inject inputs 48%) are now locked
limits, ``signoff/opn_row_eco.limits.toml``, listed first in the revision's
configuration, which states no port budget of its own. The sdc check then
holds the revision's SDC to them. On the routed revision of release 1.0
(``--only sdc``), a copy of ``eco/opn_row.sdc`` with the link inputs at 50%
fails, and the SDC itself passes::

  FAIL  sdc          20 of 21 items passed
        fail input_delay/func: nlink_in_flit[0], nlink_in_flit[100], nlink_in_flit[101] and 1037 more:
        [0, 0.4685] ns against the mean clock arrival at SS (min at most 0, max at least 0.51535)

  PASS  sdc          21 of 21 items passed

``make check-revision-budgets`` and the outline, pin and disturbance parts
of ``scripts/check_revision.py`` repeated the command's checks and are
gone; the revision's own check keeps the moved pins' places and the
partitions' places. The flat timing of the base at the revision's budgets
(``make report-revision-budgets``) now reads the revision's SDC, the only
statement of those budgets.

The remaining two were worked on the routed build of release 1.0 (layout
of commit fdbc673), which was not rebuilt.

Unannotated drivers
-------------------

``make check-flat`` read the same line in every mode and corner, in both
revisions::

    INFO parasitics: Found 312 unannotated drivers.

All 312 lie inside the partitions, 39 in each copy, and none of them has a
load:

===========================  =============  =======  ==========================================
driver                       per partition  in all   net
===========================  =============  =======  ==========================================
``fakeram_256x64/rd_out``    36             288      bits 63 to 55 of the four macros, written
                                                     zero and never read
``FAx1_ASAP7_75t_R/CON``     2              16       no load; the cell's SN is timed from CON
``FAx1_ASAP7_75t_R/SN``      1              8        unconnected in the netlist
===========================  =============  =======  ==========================================

A net with no load has no wire, and the SPEF has no entry for it. The read
bits and the SN pins have no fanout, so no timed path passes through them.
The CON pins lie on timed paths, because the library times the adder's SN
output from CON, and ``report_checks -through`` on the 312 pins found two
paths in partition 0 at SS (+126.5 ps setup into
``u_router.g_output[3].u_output.count_q[0]``, +217.2 ps hold into
``u_match.entries[1]``). The load of such a pin is its own net's, which is
empty, so its delay without parasitics is already the right one.

The flat timing script now gives every driver without a load a zero load
(``set_pi_model`` with 0, 0 and 0), which the timer counts as annotated and
which changes no delay. A driver that still has no parasitics can only be a
loaded net left out of a SPEF, and the run fails if a timed path passes
through it. The log now reads::

    INFO parasitics: zero load on 312 drivers without a load: 8 FAx1_ASAP7_75t_R/SN, 16 FAx1_ASAP7_75t_R/CON, 288 fakeram_256x64/rd_out
    INFO parasitics: Found 0 unannotated drivers.
    INFO parasitics: Found 0 partially unannotated drivers.

Flat timing before and after the change, same build (``make -k check-flat``,
and the same with the revision's netlist, parasitics and SDC), worst slack
in ps:

=========  ==================  ==================  ==================  ==================
run        base, before        base, after         revision, before    revision, after
=========  ==================  ==================  ==================  ==================
func SS    +13.0 / +32.1       +13.0 / +32.1       +12.7 / +35.3       +12.7 / +35.3
func FF    +225.0 / +6.4       +225.0 / +6.4       +162.6 / +7.3       +162.6 / +7.3
shift SS   +5,148.2 / +32.1    +5,148.2 / +32.1    +5,148.2 / +35.3    +5,148.2 / +35.3
shift FF   +5,482.2 / +6.4     +5,482.2 / +6.4     +5,482.4 / +7.3     +5,482.4 / +7.3
=========  ==================  ==================  ==================  ==================

Each entry is setup / hold. The skew reads 50.3 ps at SS and 43.4 ps at FF
on the base, 48.9 and 42.9 ps on the revision, before and after.

The setup, hold, skew, latency and register-to-register reports of every
run are byte for byte the same before and after.

The bad input is the partition's SPEF without the net of ``ej_valid[0]``,
which the row's output port loads (``make own-checks-bad`` now builds it):

::

    INFO parasitics: Found 8 partially unannotated drivers.
    FAIL parasitics: 8 loaded drivers with no or partial parasitics lie on timed paths (to ej_valid[8]): ...
    PASS slack func ss setup: WNS 13.0 ps, TNS 0.0 ps
    FAIL flat_timing func ss: 1 problems

The slack alone still passes, so the script passed this input before.

Utilization tolerance
---------------------

``scripts/outline.py`` accepted the routed partition within 5 points of
52%, with a comment from before the outline was sized for the routed cells. The
floorplan derives the outline from the scan netlist's cells times the
measured growth of 1.34, and rounds it up to whole rows and to the width
step. The rounding moves the utilization by at most 0.3 points. The
growth varies from build to build: 1.34 on the build that set it, and on
release 1.0 3,900 um2 of routed cells and taps over 3,056 um2 of
scan-netlist cells, 1.28. About 5% on the growth is 200 um2, or 1.5 points
of the 13,234 um2 core, so the check now accepts 52% within 2 points, and
the specification gives the reason under its outline at RTL freeze::

    PASS partition utilization: 50.7% (6709 of 13234 um2), target 52% +-2

The bad input is the same DEF without its hold buffers and hold pads
(5,544 cells), which ``make own-checks-bad`` now builds.

=======================================  ===========  ===========
input                                    within 5     within 2
=======================================  ===========  ===========
routed partition of release 1.0          50.7% pass   50.7% pass
the same without hold buffers and pads   47.4% pass   47.4% fail
=======================================  ===========  ===========

The spare cells of release 1.1, about 1% of the cells, add about 0.3
points.

DRC draws
---------

The sign-off command's drc check runs the deck on a draw of 10 um windows
weighted toward dense wiring (36 of the partition's 140, 240 of the row's
1,200). ``make drc-draws`` runs further ``--seed`` draws at both levels
and ``scripts/drc_windows.py`` counts the windows that the union has
covered: it places each checked window file on the die's grid by the
shapes it holds, refuses a draw of another layout and fails until every
window of the partition, and of the row's west region, channels and east
region, is checked. On the release 1.1 build (all draws clean):

==========================  ========  ===============  ==================
level, region               draws     windows checked  windows unchecked
==========================  ========  ===============  ==================
partition, whole die        15        114 of 140       26
row, whole die              5         773 of 1,200     427
row, west region            5         47 of 50         3
row, seven channels         5         125 of 170       45
row, east region            5         16 of 20         4
==========================  ========  ===============  ==================

The partition's unchecked windows lie mostly over the SRAMs, where the
little wiring makes a draw unlikely; its last draws added one window each.
At the row about 16 more draws, each half an hour on this machine, would
be needed for the west region, channels and east region. The row's windows
over the partitions hold the partition's own layout, which the row's draws
check again at its eight places; the count does not credit them to the
partition.

Open
----

* The floorplan check at placement (``scripts/check_floorplan.tcl``)
  still accepts 52% +-5. It multiplies the placed cells, which already
  include the port buffers, taps and hold pads, by the growth from the
  scan netlist. On the placement of the same build it reads 46.6% placed
  and 55.2% projected, against the 50.7% that routing gave. Held to 2
  points it would fail, so it was left as it is.
* Flat timing of the base at the revision's budgets
  (``make report-revision-budgets``) was not run again on the release 1.0
  build; on the release 1.1 build it reads +16.0 ps at worst (record of
  the spare cells).
