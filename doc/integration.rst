=================
Integration notes
=================

A row of the operand network is a strip about 12 times as long as it is
high, between two PE rows. The floorplan scripts set its outline from the
synthesized area (the plan estimated 1,112 x 92 um, and the synthesized row is
smaller). Its north edge faces the PE row whose results
it takes, and its south edge faces the PE row that receives its operand
pairs. The accelerator stacks eight such rows, each between two PE rows, and
the mesh links of neighbouring rows cross the PE row between them.

Placement
=========

* Row *r* (``row_id`` = *r*) is the *r*-th row from the north. Row 0 is the
  northmost.
* The row is placed with its west end, which holds the AXI4-Stream ports, the
  register port, clocks, resets and scan, at the west end of the PE rows.
* Partitions sit at a pitch of one partition width and a 10.368 um channel,
  starting 40.176 um from the west end, and a 10.368 um east region closes the
  strip. Each serves four PEs above and four below, so the PEs are expected at
  a quarter of that pitch (36.1 um at the outline given in the specification).
  PE *p* (0 to 31, west to east) injects on lane *p* and receives on eject
  lane *p*.
* The south links of row *r* connect to the north links of row *r* + 1, lane
  by lane: ``slink_out_*`` to ``nlink_in_*`` and ``nlink_in_credit`` back to
  ``slink_out_credit``, and the same the other way.
* Row 0's north links and row 7's south links face no row. Their inputs are
  tied to flit 0, valid 0 and credit 0. No token is routed there, because a
  destination row always lies inside the mesh.
* The row has no pins on its east edge. Partition 7's east inputs are tied
  inside the row.

Edges and pin order
===================

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - north
     - per partition, west to east: inject ports 0 and 1, the north link lane, inject ports 2 and 3
     - M3 and M5
   * - south
     - per partition, west to east: eject ports 0 and 1, the south link lane, eject ports 2 and 3
     - M3 and M5
   * - west
     - AXI4-Stream in the northern part, then the register port, clocks, resets, ``row_id`` and scan, with ``clk`` at the middle
     - M4
   * - east
     - none
     -

The pin order of each level and revision, with the edge, order, layer and
position of every pin, is written from the final databases by ``make
pin-orders`` into ``doc/pins/opn_part.csv``, ``doc/pins/opn_row_base.csv``,
``doc/pins/opn_row_eco.csv`` and ``doc/pins/opn_row_metal.csv``. The metal
revision's pins are those of the second floorplan's revision.

Bits of a bus run in ascending order from west to east. The south link pins
of a partition stand at the same x as its north link pins, ``slink_out_*``
under ``nlink_in_*`` and ``slink_in_*`` under ``nlink_out_*``, so the links
between rows run straight across the PE row.

The link wires across a PE row get the share of the period outside the row
that the port budgets below give.

Clocks and resets
=================

* ``clk`` is the 1.067 GHz LPDDR5X command clock. The row's tree runs from
  its west clock pin to every register, and its port budgets count from the
  mean clock arrival at the port registers, so the chip's tree balances the
  row's clock pin with the row's own insertion delay.
* ``reg_clk`` is 200 MHz and asynchronous to ``clk``. The register requester
  runs on it.
* In scan shift both clocks run at 100 MHz.
* ``rst_n`` is the mesh-wide core reset, shared with the other rows and the
  PEs, and connected raw. Both ends of every link must be reset together. The
  row synchronizes it in the top and in every partition.
* ``reg_rst_n`` resets the register port front end alone. A request that the
  requester holds high through the whole reset is answered with all ones,
  never reaches the core, and sets the abort bit of the ID register. The
  core may or may not have acted on it, so software reads ``LIVE`` after such
  an answer and frees an allocation that has no owner.
* ``clk`` must run during reset and be at least as fast as ``reg_clk``. Each
  reset must be asserted across at least one rising edge of ``clk`` and one
  of ``reg_clk``.

After ``rst_n`` is released, the row needs a few cycles before ``inj_ready``
rises, 16 cycles before its links return credits, and 256 cycles of store
clear before its matching units take tokens. Tokens offered earlier wait at
their source.

Strap
=====

``row_id`` is tied to the row's index, 0 to 7. It sets the row in routing and
the row field of every context ID that the row issues, so two rows must never
share a value. It must be stable before ``rst_n`` is released and change only
in reset. The ID register reports it.

Scan
====

===========  =====================================================================
chains       hookup
===========  =====================================================================
0 to 7       ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``, each east through every partition and back
8            ``scan_in[8]`` to ``scan_out[8]``, the ``reg_clk`` flops alone
===========  =====================================================================

``scan_en`` and ``test_mode`` are 1 in shift and 0 in functional mode. With
``test_mode`` set, ``rst_n`` and ``reg_rst_n`` also clear the synchronized
resets directly, so the tester controls reset. Every clock gate is open
while ``scan_en`` is 1. The scan ports have 40% of 10 ns outside. Chain
lengths follow from synthesis.

Register port
=============

The register port is a four-phase request and acknowledge on ``reg_clk``,
with a 10-bit word address and 32-bit data. Its registers are listed in
``interface.rst``. The ID register (address 0) answers at once, even while the
core is in reset, and reads 0x0C4E in its upper half.

Software brings a row up as follows:

#. Wait until ID bit 0 (core in reset) reads 0.
#. Write CLASS_MASK and QUOTA so that, over the eight rows, the quotas of
   every class add up to at most two. The reset values suit one row alone.
#. Write SPLIT, equal in every row, with the mesh idle.
#. Write LIMIT if fewer than 32 live contexts are wanted.

Contexts are then allocated by reading ALLOC and freed by writing FREE, once
none of their tokens waits in a store or is in flight. A CLASH word means
that an operand may be left in a store. Before that context's ID or class is
used again, software idles the mesh and writes CLEAR in every row, which
clears all the stores again and is acknowledged when the clear is done.

PE ports
========

A PE must take eject words whatever the state of its own inject port:
``ej_ready`` may not wait for ``inj_ready``, and the PE holds the tokens it
has produced until the row takes them. A PE that first finishes injecting
and only then takes the next word can deadlock the mesh with a fan-out of
bypass tokens, because the network's own storage on the way back to the PE
is finite. The specification gives that storage and the rule.

Power
=====

Supply pins (``VDD``, ``VSS``) are 221 shapes each on M7. Straps on M6
(2.7 um pitch) and M7 (5.4 um) run over the whole strip, and M5 straps
(5.4 um) serve the top's own rows. Each partition's grid ends on M5 and is
joined by the row's M6 straps. Of the
2% static drop allowed per rail, the row takes 1% and the chip grid the
other 1% up to the row's M7 pins. The row's sign-off run read 0.71% at
187.5 mW, and the partition's own run 0.44% at 23.3 mW, with 2 mW for each
SRAM, whose model has no power figures (release 1.1 build). Every revision
shares the grid.

Revision
========

The revision for the chip's second floorplan changes only the following:

* Mesh link input and output budgets rise from 45% to 55% of the period.
* PE inject input budgets rise from 40% to 48%.
* The AXI4-Stream ports move from the west edge to the north edge of the
  west region, from 0.5 to 39.6 um from the west end, on M3 and M5 in turn,
  in bus order from west to east. The first partition pin on the north edge
  (``inj_data[0]``) stands at 41.8 um.

The outline, the partition pins, the power pins, the clock pin and the
register port, reset, strap and scan pins stay where they are. Function and
registers are unchanged, the clock tree and the partitions are the base's,
and the revision changes 46 of the top's 5,590 placed cells in release 1.3
(0.82% by the revision stage's own count, on
the AXI4-Stream paths). The partition is the same in every revision.

Metal revision
==============

The metal revision is a metal-only change of the second floorplan's
revision. Its register map differs in two places (Chinchilla-OPN ports and
registers, section "Register map of each revision"): STATUS bit 3
(``alloc_failed``) and ID.version 0x02. Pins, budgets, outline, clock tree,
cells and fill are those of the second floorplan's revision. The change
uses 12 spare gates and one spare flop of the top, and rewires 40 nets.

===========================  ==========================================
masks                        in the metal revision
===========================  ==========================================
front end, cells and fill    unchanged
M1 to M5, V1 to V4           changed
V5, M6, V6, M7 and above     unchanged
===========================  ==========================================

The partition and its views are the same in every revision.

Port budgets
============

Input and output delays count from the mean clock arrival at the registers,
as a share of the period of the port's clock.

=========================================================  ============  ============
ports                                                      base          revision
=========================================================  ============  ============
``nlink_*``, ``slink_*`` (flits, valids, ``*_in_credit``)  45%           55%
``nlink_out_credit``, ``slink_out_credit``                 55%           55%
``inj_data*``, ``inj_valid*``                              40%           48%
``inj_ready``, ``ej_*``                                    40%           40%
``s_axis_*``, ``m_axis_*``                                 40%           40%
register port (``reg_clk``)                                35%           35%
``row_id``, scan, test mode                                40%           40%
scan shift, every port                                     40% of 10 ns  40% of 10 ns
=========================================================  ============  ============

Clock at the row's pin
======================

The row's tree starts at ``clk`` on the west edge and reaches every register
and SRAM clock pin of the row, partitions included, through a tree balanced
by construction over the partitions' centre pins. Flat timing of the routed
base with every partition's parasitics gives the insertion delay from the
pin (release 1.3 build, functional mode):

=======  =======================  ==========  =========
corner   insertion delay          mean        skew
=======  =======================  ==========  =========
SS       527.0 to 581.4 ps        558.5 ps    54.3 ps
FF       360.8 to 396.7 ps        378.0 ps    35.8 ps
=======  =======================  ==========  =========

The chip's tree must deliver ``clk`` to the row's pin that much earlier than
to its own registers that talk to the row. Both revisions keep the base's
tree. ``reg_clk`` reaches 74 clock pins in the west region within 3 ps.

Views
=====

``make layout`` (``make eco-row`` and ``make metal-row`` for the revisions) writes each level's
hand-off views into its ``views`` folder: GDS, abstract LEF, netlist, and for
each corner (SS, TT, FF) the Liberty timing model and the SPEF, as well as
the SDC of the functional and the shift mode. Each corner's Liberty and SPEF
come from a session of their own with that corner alone, because with
several corners loaded the fast view takes the slow corner's clock to output
and hides hold misses at the next level. The timing models are written from
the constraints without their driving cells, which the model would otherwise
count into every arc. The partition's views are the same in every revision.

Sign-off status
===============

The partition passes its whole sign-off run. The row, in each of its three
revisions, is open on two items that the sign-off command cannot judge at a
row whose pins lie on its partitions' pins: 7,360 nets with no wire to
extract (parasitics) and the 7,360 north and south ports with no top-level
buffer (port buffers). The routing and LVS checks of the same runs find
those nets closed, and each such port has its buffer inside the partition,
whose own run passes both items. Every west-edge port that switches has a
top-level buffer. The row is therefore not signed off by the command.
