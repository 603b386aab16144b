Release 1.4: register port, bridge ready, alloc_failed and credit budget
========================================================================

Four faults changed the top's RTL, the metal revision's patch and the
base's constraints, so the row was laid out once for all of them. The
partition's RTL is unchanged.

Faults and repairs
------------------

* Register port after an abandoned access. State WAIT of
  ``rtl/opn_reg_front.sv`` set ``reg_ack`` from whatever request was high
  when the core's answer arrived. A request raised while the dropped access
  was still in ISSUE or WAIT was answered with the old access's data and
  never executed, and one raised before DONE sampled ``reg_req`` low was
  never answered. The front end now records a low ``reg_req`` in ISSUE and
  WAIT, loads the dropped access's answer into ``reg_rdata`` without
  ``reg_ack`` and returns to IDLE, where the pending request is captured.
* ``s_axis_tready`` came from a register with synchronous reset alone and
  stayed high from the assertion of ``rst_n`` to the next edge. It is now
  gated with the synchronized reset, as ``inj_ready`` is. No other ready
  output of the core lacked the gate.
* Metal revision, STATUS.alloc_failed. The patch set the bit only with the
  core's handshake in WAIT, which a register port reset clears while the
  allocator finishes the ALLOC. The bit now follows the allocator's done and
  fail with the captured command a read. The plan maps the shorter term on
  one gate fewer.
* The base held the credit inputs at 45%. It now holds them at the
  revision's 55%, as the plan's Router section requires.

The testbench cases that fail before each repair and pass after it are
listed in the commit that adds them.

Layout changes
--------------

Three changes came from the first layout of the new top.

* The metal plan stopped in release 1.3 on a tapped net with an M6 jog.
  Signal nets that lie wholly in the west region are now held to M2 to M5
  in the row's route (5,208 nets at the first global route, 5,390 after
  repair). The row routed without overflow and with no DRC violation, and
  the plan then found every tapped net below M6.
* The metal stage's detailed route left one end-of-line violation on M2
  between the OR's signal and tie pins on the spare AO22's B pair, after 46
  rounds, with the tie on either pin. The OR now takes each input on both
  pins of an AND pair. The stage then routed clean, and the masks check
  passed with M1 to M5 and V1 to V4 changed.
* The top registers came out 6.2 ps (SS) and 5.1 ps (FF) ahead of the
  partitions' registers in flat timing, outside the 5 ps target. The delay
  line's last cell went from SLVT to LVT.

Hold at the row's inputs
------------------------

The row's sign-off on the partition's views read the south link valids at
+5.2 ps at FF (floor 5 ps), while the partition itself held 21.4 ps on them
at its SDC margin. Each rebuild of the partition with new SDC margins had
moved its own tree by 14 to 20 ps in release 1.3, so the extra margin went
into the partition's routed repair instead, which leaves the tree as built.
Each trial re-ran the partition's route stage from the same tree and timed
the same row layout with the row's sign-off timing group.

=========================================  ==========================  ==========================  =========================
extra hold margin at the routed repair     slink_in_valid, row, FF     nlink_in_valid, row, FF     result
=========================================  ==========================  ==========================  =========================
none                                       +5.2 ps                     +7.7 ps                     floor met by 0.2 ps
5 and 3 ps                                 no cell added               no cell added               the partition held more
20 and 20 ps                               +6.9 ps                     +9.4 ps                     2 hold cells
30 and 20 ps (kept)                        +16.7 ps                    +9.4 ps                     4 hold cells
=========================================  ==========================  ==========================  =========================

The row's sign-off reads a class less than one for one against the
partition's own slack, since the view keeps the worst register behind each
pin and the next register takes over. The south link valids' setup at SS
was unchanged (126.6 ps).

What was not checked
--------------------

* The stability build (the row built twice from one partition) was not
  repeated, since the tree's construction did not change.
* ``make drc-draws`` did not run beyond the sign-off's own draws.
