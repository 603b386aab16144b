Row strap, clock gate enables and mesh link budgets
===================================================

The routed row missed setup in two places of its own logic:

::

    u_reg_front.rdata_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  906.05 1393.59 -487.54 (VIOLATED)
    u_axis_in.g_beat[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1491.37 1543.13  -51.76 (VIOLATED)

Row strap
---------

``row_id`` is a strap. It feeds the head of the configuration chain on clk
and the ID register, which the register port reads on reg_clk. Its input
delay counts from the clk mean arrival (about 900 ps at SS), and the
clk-to-reg_clk bound of one core period then applied to the path into the
reg_clk registers, which can never meet it. The SDC now bounds the strap to
reg_clk by one register port period (5 ns) with set_max_delay
-ignore_clock_latency, and takes the hold check off that crossing, with
the reason written beside it. The clk budget of 40% into the chain head
stays. The max-delay group's worst path is now +699.6 ps.

Clock gate enables of the stream input
--------------------------------------

The top's clock gates hang on the end of the delay line that matches the
top's registers to the partitions. That line ended in a BUFx2 driving
twelve gates and the root of the register tree, 32.5 fF, with a 263 ps
edge at the gates. The gate's enable setup time grew to 94 ps with that
edge, and the stream input's keep bits reach the beat gates through hold
buffers that serve the beat registers as well.

The line now ends in a BUFx6f, which gives the gates a 94 ps edge, with
lightly loaded BUFx2 cells ahead of it. At the clock tree stage (partition
views of the earlier build, derates off) the top's registers had a mean
arrival of 1090.9 ps with the old line, 1047.6 ps with one BUFx2 ahead of
the BUFx6f, 1072.0 ps with three and 1096.3 ps with four. A separate
buffer for the gates alone was tried first: the line's last cell then
drove two loads, and the free registers came 130 ps ahead of the gated
ones, so it was dropped.

With four BUFx2 the top sat where it was before, and flat timing of the
larger row read a spread of 124.9 ps at SS: the longer strip spreads the
partitions' clock pins further (partitions 790.7 to 855.0 ps, top 880.7
to 915.6 ps). Two BUFx2 bring the top into the partitions' spread; with
the SRAM clock buffers of the final partition the latest pins are SRAM
clock pins at 888.2 ps, which leaves 3 ps of the 100 ps. The top's
mean arrival is also the reference of the row's port budgets, so this
moves about 45 ps of the row inputs' timing from setup to hold (see
2026-12-20-row-input-hold.rst). The stream keep bits into the beat gates
meet setup with 39.4 ps to spare in the row's own timing of the final build.

Mesh link inputs
----------------

The row's incoming mesh link flits and valids go straight onto partition
pins. With the partition padding them for hold at the row (see
2026-12-20-row-input-hold.rst), flat timing read hold +26.0 ps but setup
-68.9 ps at SS on them at the revision's 55% of the period. The row's SDC
now gives them the base revision's 45%, which the specification's limits
ask for; the credit inputs keep 55%.

Results
-------

Final build, SS unless marked. The spread is measured as in
2026-12-19-clock.rst (registers and SRAMs, clock gates left out, derates
off), with the former flow script of the flat target run by hand.

====================================  ==================  ==================
                                      before              after
====================================  ==================  ==================
row route, setup WNS (flow)           -487.5 ps           -22.4 ps
row route, setup TNS (flow)           -1,847 ps           -1,046 ps
row route, hold WNS (flow)            -93.3 ps            -20.6 ps
row_id to reg_clk                     -487.5 ps           met, 5 ns bound
stream keep to beat gate enable       -51.8 ps            +39.4 ps
flat clock spread, SS                 88.9 ps             96.9 ps
flat clock spread, FF                 47.5 ps             47.1 ps
====================================  ==================  ==================

Open: the credit, inject and eject inputs of the row (see the other
record). The flat check's own skew figure counts the clock gates' pins and
the derates, and reads 300.9 ps at SS and 163.2 ps at FF on this build,
against 192.2 and 115.9 ps before.
