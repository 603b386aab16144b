West-edge port buffers
======================

The row's sign-off run listed 7,410 ports without a top-level buffer in
release 1.1, but only 7,360 of them are north and south ports on partition
pins. About 50 were west-edge ports that drove logic directly. The row flow
had no port-buffer step at all: the partition calls ``buffer_ports`` and
``keep_port_buffers``, the row called neither, and only its north and south
nets were kept from repair. The west inputs that had a buffer got one by
chance, from a hold chain (``s_axis_tdata``, ``s_axis_tvalid``,
``reg_wdata[10]``, ``scan_in[8]``) or from a repair buffer on a long branch
(``row_id``, ``scan_in[1,5,6,7]``, a branch of ``rst_n``).

==================================================  ==================================================
bare port                                           why
==================================================  ==================================================
``scan_en``, ``test_mode``                          under case analysis in the functional SDC; the
                                                    repair of the ``scan_en`` tree left the nearest
                                                    load, a spare flop's SE pin stitched after the
                                                    spares, on the port net
``scan_in[0]``, ``[2]``, ``[3]``, ``[4]``           wired by synthesis straight to partition 0's scan
                                                    pins over a short wire that repair never touched
``rst_n``, ``reg_rst_n``                            bounded by ``set_max_delay`` alone, so nothing
                                                    repaired their synchronizer and bypass loads
``reg_req``, ``reg_we``, ``reg_addr``,              met timing without repair
``reg_wdata``, ``s_axis_tkeep``, ``m_axis_tready``
36 outputs (``reg_rdata``, ``reg_ack``,             driven by a synthesis inverter that also fed
``m_axis_tlast``, ``m_axis_tkeep[8]``,              internal logic
``s_axis_tready``)
==================================================  ==================================================

Tried
-----

``keep_port_buffers`` (``flow/common/setup.tcl``) was given the patterns of
the ports that lie on a block's pins, to leave those alone, and every other
switching port a buffer of its own, an output whose net also feeds internal
logic too. The row called it after the scan stitch and the spare cells, so
that every scan enable pin lay behind the ``scan_en`` buffer, and again
after the repairs of the clock-tree and route stages. The place stage
reported "190 inputs and 36 outputs buffered", the later stages none. The
metal plan tapped ``reg_we`` behind its port buffer and failed where the
port had none.

Each spare tie-high cell was also given a net of its own with no load
(``spare_N_high``) in both levels, which the metal plan taps, so that the
metal change connects no cell that had no connection before and its goal
can count added cells again.

Results
-------

On the release 1.1 partition, with the row, the second floorplan's
revision and the metal revision rebuilt (``--only`` sign-off runs):

=================  ==============================  ==============  ==============
revision           port_buffers                    setup at SS     hold at FF
=================  ==============================  ==============  ==============
base               7,360, north and south alone    +3.6 ps         +7.8 ps
second floorplan   7,360                           -19.0 ps        +7.8 ps
metal              7,360                           -19.5 ps        +7.9 ps
=================  ==============================  ==============  ==============

The metal revision's frozen check passed 17 of 17 items with no cell
added (3 in release 1.1), and structure and LVS passed with the one-pin tie
nets. The scan inputs into partition 0 met setup by +75 ps and hold by
+67 ps, and ``scan_in[8]`` hold fell from +15.4 to +8.1 ps.

The failing paths run from row pins straight into partition 6 with no
top-level cell, so only the clock arrivals had moved. Timed on the sign-off
run's own parasitics, partitions 4 and 6 were clocked about 11 ps earlier at
SS: the top tree's ``clk_repeater_4`` saw a 40 to 80 ps input slew, against
80 to 160 ps in release 1.1, from a different route of the clock net above
it with nearly the same extracted resistance. The top's registers, which
set the reference of the row's port budgets, were 5.6 ps later on average.
On the release 1.2 partition the same change read -3.4 ps at the base and
-23.9 ps at the second floorplan (inject data into partition 6).

Neither change is released: the tie nets rebuild the row too, and every
rebuild of the row routes the top's clock nets anew.

Not checked
-----------

The partition's own sign-off with the tie nets was run only for slack
(+15.8 ps setup, +9.8 ps hold). The revisions' own checks, DRC, power and IR
were not run on these layouts.
