ECO revision of the row
=======================

The chip's second floorplan takes the row as an ECO revision of the routed
base of commit fdbc673. ``make eco-row`` reads the base's routed database
and writes the revision's database, GDS and views into
``build/opn_row_eco``. The partition does not change.

What changed
------------

* Constraints (``eco/opn_row.sdc``): mesh link inputs and outputs at 55% of
  the period, inject inputs at 48%. Every other budget is the base's.
* Pins: the 294 AXI4-Stream pins left the west edge for the north edge of
  the west region, from 0.5 to 39.6 um from the west end, on M3 and M5 in
  turn and clear of the M5 straps and their M3 landings, in bus order. The
  first partition pin on the north edge stands at 41.8 um.
* Cells: repair on the moved pins' paths, with the clock tree's 1,442 cells
  and sinks held and no cell allowed to move along a path. Unchanged cells
  stay locked through legalization.
* Routing: 543 nets were routed again, 248 of them with their old wires
  destroyed. The detailed router finished with no violation, and the
  refilled layout read none either.

The whole stage takes about ten seconds, and each view corner about three
minutes.

Disturbance
-----------

From the stage's report and ``make check-revision`` (base against
revision):

=============  ======  ==============================================
change         cells   what
=============  ======  ==============================================
added          1       a BUFx2 for slew on an AXI4-Stream input net
resized        113     104 Vt swaps (R to L or SL), 9 drive changes
moved          1       a hold buffer resized from BUFx2 to BUFx4
removed        0
total          114     2.19% of 5,203 placed top cells (at most 3%)
=============  ======  ==============================================

The sign-off run's ``frozen`` check found the clock tree, outline, ports,
logic, pins and pin order as in the base, apart from the listed AXI4-Stream
pins and ``inj_data[0]``, which keeps its place but now follows them on the
north edge.

Timing
------

The flow's timing of the row on the partition's views, revision budgets:

=====================================  ===========  ==========
state                                  setup (SS)   hold (FF)
=====================================  ===========  ==========
base, revision SDC                     +5.8 ps      +8.5 ps
pins moved, global routes, no repair   -6.2 ps      +6.9 ps
revision, routed                       +2.7 ps      +8.7 ps
=====================================  ===========  ==========

The miss after the pin move was the AXI4-Stream input path to
``u_axis_in.count_q[0]``, whose pins now lie up to 40 um from their first
cells. The resizer's Vt swaps took it back. The worst setup path of the
revision is ``slink_out_credit`` into partition 2, which the ECO does not
touch; the router moved the wires of five clock leaf nets around the new
pin routes, which shifted the mean arrival of the top's registers by about
1.5 ps.

Sign-off
--------

``signoff run signoff/opn_row_eco.toml --record`` read SIGNOFF OPEN, with
28 checks passed and only the two listed items open that the base's run
has open too (runs/excerpts/opn_row_eco-signoff-1.txt):

==========================  ============  ============
figure                      base          revision
==========================  ============  ============
setup at SS (views)         +6.0 ps       +5.2 ps
hold at FF (views)          +3.0 ps       +3.3 ps
flat setup at SS            +13.0 ps      +12.7 ps
flat hold at FF             +6.4 ps       +7.3 ps
skew, flat at SS            50.3 ps       48.9 ps
IR drop                     0.69%         0.69%
SLVT share of own cells     2.1%          3.1%
cells changed               n/a           2.21% (goal at most 3%)
DRC, LVS                    pass          pass
==========================  ============  ============

The base's setup figure is at the base budgets and the revision's at its
own. The revision's ``frozen`` check passed all seven items, and its
``equiv`` and ``rtl`` checks proved the netlist against the synthesized
netlist and the RTL, as ``make equiv-row-eco`` did with the equivalence
tool.

Not checked
-----------

* The sign-off command reads the locked base budgets for the revision's
  ports (the first matching entry binds), so its sdc check does not hold
  the revision's SDC to 55% and 48%. A copy of the SDC with the link inputs
  at 50% passed it. ``make check-revision-budgets`` holds the written SDC to
  the revision's budgets and fails on that copy.
