Spare cells in both levels
==========================

Release 1.1 puts spare cells into the partition and the top, so that late
fixes can be made in metal alone. A group is a NAND2, NOR2, inverter,
AOI22, AO22, OAI22, BUFx2, scan flop, tie-high and tie-low cell, 4.3 um of
one row (``flow/common/spares.tcl``). The layout stage inserts the groups
after the first global placement, locks them, clocks each spare flop from
its region's clock and stitches it with the other flops. The specification
derives the counts and places (section Spare cells).

First placement
---------------

An even grid of 29 groups (six columns of three above the bank pairs,
three of three between the pairs, one in each pin channel) routed with
setup +0.5 ps in the flow's own timing, against +15.6 ps for release 1.0,
and flat timing of the partition alone read -0.8 ps:

::

  Startpoint: stat_in_noroom[6] (input port clocked by clk)
  Endpoint: u_stat.noroom_q[8]$_SDFF_PP0_
   ...  hold8743/Y (BUFx2_ASAP7_75t_L)   26.7
   ...  hold8864/Y (BUFx4_ASAP7_75t_L)   29.2
   ...  _18232_/SN (FAx1_ASAP7_75t_SL)   51.3
   ...  hold6573, hold6574, hold6575, hold7377 (BUFx2, BUFx4)   87.0
                                 -0.76   slack (VIOLATED)

The status chain's adder carried 143 ps of hold buffers, 34 ps more than in
release 1.0. The paths within 20 ps of failing all ran in two places: the
band of the status and configuration chains across the block (their pins
stand at 54.2 to 67.2 um), and the link input buffers under the north and
south link pins (51.0 to 82.9 um). The lowest row of groups stood at
54.9 um, inside the chain band, and two columns stood on the link pins.

Fix: the groups keep 3 um clear of both. The rows above the bank pairs
stand below and above the chain band, and the columns that fell on the link
pins move to the pins' flanks, which leaves 26 groups. The farthest cell is
23.7 um from a group (the flow stops above 25 um). The partition then
routed with setup +11.4 ps and hold +6.0 ps, and signed off.

The row's hold
--------------

On that partition the row's sign-off run failed hold at FF:

::

  fail hold/func/FF: -0.006736 ns (at least 0), inj_data[412] to
    g_part[1].u_part/inj_data[156]; 87 of 7415 endpoints miss, by 0.1666 ns in all

The spare flops sit on the partition's ungated root clock, and the tree
built over them reached its earliest sinks 11 ps later (126.3 to 137.6 ps
at SS in the clock stage's report), while the top's registers, from which a
row input counts, stayed where they were. Every row interface of the
partition's views lost hold at FF (the flow's timing of the row on the
views, in ps):

==================  ===========  ====================  ======================
interface           release 1.0  spares, same top      spares, one more cell
==================  ===========  ====================  ======================
nlink_out_credit    +13.2        +4.9                  +15.9
slink_out_credit    +16.8        +3.9                  +14.8
nlink_in_flit       +18.7        +13.9                 +24.8
slink_in_flit       +20.5        +10.4                 +21.3
nlink_in_valid      +18.4        +8.6                  +19.6
slink_in_valid      +25.1        +18.3                 +29.3
inj_data            +12.1        +3.4                  +14.3
inj_valid           +14.0        +4.9                  +15.8
==================  ===========  ====================  ======================

Raising the partition's hold margins by 2 to 10 ps instead failed the
partition: its credit inputs, which already meet the revision's 55%, read
-9.3 ps of setup (TNS -82.8 ps) and -1.2 ps of hold, so that trial was
dropped. The top's delay line sets its registers inside the partitions'
spread, and the partitions had moved, so it took one more light cell
(``flow/opn_row/setup.tcl``), which restored every interface. At the
revision's budgets the same timing of the views read +2.5 ps on the north
link flits (release 1.0: +7.7 ps), the tightest input, and the revision's
sign-off run read +0.4 ps there (north link flits into partition 6). A
finer step than one buffer was not tried.

Result
------

Sign-off figures of the release 1.1 build, against release 1.0:

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
opn_part setup at SS        +14.5 ps        +13.9 ps
opn_part hold at FF         +7.3 ps         +7.6 ps
opn_part utilization        50.7%           51.1%
opn_part placed cells       24,033          24,542 (260 spares)
opn_row setup at SS         +6.0 ps         +19.8 ps
opn_row hold at FF          +3.0 ps         +7.9 ps
top's own placed cells      5,203           5,278 (120 spares)
revision's setup at SS      +5.2 ps         +0.4 ps
revision's hold at FF       +3.3 ps         +8.3 ps
flat setup at SS            +13.0 ps        +34.0 ps
flat hold at FF             +6.4 ps         +9.0 ps
skew, SS and FF (flat)      50.3, 43.4 ps   44.7, 36.4 ps
==========================  ==============  ==============

Not checked
-----------

* Whether a given fix fits the groups near its logic is known only for the
  fix that the metal revision makes.
* The reach figure is measured from group centres to cell origins, not
  along the routes a fix would take.
