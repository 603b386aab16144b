Metal revision of the row
=========================

The metal revision changes the register port of the second floorplan's
revision: STATUS bit 3 (``alloc_failed``) and ID.version 0x02. The RTL and
testbench changes are the patches ``eco/metal/rtl.patch`` and
``eco/metal/tb.patch``; ``make metal-row`` applies them to a copy,
resynthesizes the copy for the proofs, and makes the change in metal on the
routed database of the second floorplan's revision (release 1.1 build).

The change
----------

``eco/metal/plan.py`` reads the revision's routed netlist and finds the
nets to tap by their logic function, by exhaustive evaluation of their
cones in functional mode, not by name:

=======================  ==========  ================================================
function                 net         use
=======================  ==========  ================================================
EXEC with a read         _03635_     STATUS read of the new bit
STATUS address           _03650_     STATUS read of the new bit
EXEC, write to STATUS    ~_03841_    clear by a write of 1
core reset released      net126      synchronous clear
captured access to ID    _03540_     version, bit 9
the same, complement     _03539_     version, bit 8
front end running, not   _03546_     version, bit 9
an ID write
=======================  ==========  ================================================

The new register is ``spare_4_flop`` on ``clknet_leaf_4_clk_top``, the
spare flop on ``clk`` nearest the STATUS flags. Twelve spare gates (five
NOR2, two NAND2, five AO22) compute its next state, OR it into the core's
read data bit 3, and clear bit 8 and set bit 9 of the front end's read
data on a read of ID. The stage makes 51 connections, 15 of them new nets,
and touches 40 nets. No instance was added, removed, moved or resized: the
stage compares all 48,879 instances, fill and taps included, before and
after, and the sign-off run's ``frozen`` check compares ``base_layers``.

Routing only the changed nets
-----------------------------

Three runs of the stage, each with its changed layers from
``eco/metal/masks.py`` (DEF of the revision against the result):

=========================================  =====================  ===================
run                                        detailed route         layers that differ
=========================================  =====================  ===================
router on M2 to M5 only                    24 shorts left         not written
router on M2 to M7, M6 and M7 blocked to   clean                  M1 to M7, on 178
the global router                                                 nets
other nets' wires held, router on M2 to    clean (5, 1, 0)        M1 to M5, V1 to V4,
M5                                                                on the 40 nets
=========================================  =====================  ===================

* With the router's layers cut to M2 to M5, the detailed router took up
  the clock trunk, which runs on M6 and M7 over the partitions, and left 24
  shorts with the partitions' obstructions on M2.
* With M2 to M7 open, the router ripped up and rerouted 138 nets that the
  change does not touch while it cleared its violations, and it used M6
  and M7 on 35 nets.
* The stage now marks the wires of every net that the change leaves alone
  as fixed while it routes, and routes the changed nets on M2 to M5. Only
  the 40 changed nets differ, and V5, M6, V6 and M7 keep the revision's
  masks.

Masks
-----

::

  INFO M1: 221 shapes differ on 40 nets
  INFO M2: 541 shapes differ on 40 nets
  INFO M3: 452 shapes differ on 39 nets
  INFO M4: 252 shapes differ on 35 nets
  INFO M5: 45 shapes differ on 22 nets
  INFO V1: 221 shapes differ on 40 nets
  ...
  PASS masks: changed layers M1 M2 M3 M4 M5 V1 V2 V3 V4; frozen V5 M6 V6 M7, of which changed: none

The changed masks are M1 to M5 and V1 to V4. The front-end layers, V5 and
every layer above are unchanged. The same script fails on the second
floorplan's revision against the base, which moved pins on M3 and M5 and
rerouted on M6 and M7.

Proofs
------

* ``make equiv-row-metal``: the metal netlist against the patched RTL, with
  the partitions as boxes, EQUIVALENT. The second floorplan's netlist,
  without the change, against the same RTL is NOT-EQUIVALENT
  (``make equiv-row-metal-bad``).
* Unused spare cells reach nothing but scan inputs, and the equivalence
  tool took a spare flop's free power-up for a state that the RTL lacks
  (INCONCLUSIVE on every revision once spares were in). The netlist
  preparation now drops the spares that reach only scan inputs, with
  ``scan_en`` held at 0, and holds the scan net they drove low. The spares
  that the change uses stay in the proof.

Sign-off
--------

``signoff run signoff/opn_row_metal.toml`` on the release 1.1 build
(runs/excerpts/opn_row_metal-signoff-1.txt):

::

  PASS  frozen       10 of 10 items passed
  PASS  slack        39 of 39 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  drc          3 of 3 items passed

==========================  ==================  ==================
figure                      second floorplan    metal revision
==========================  ==================  ==================
setup at SS                 +0.4 ps             +0.3 ps
hold at FF                  +8.3 ps             +8.3 ps
hold at SS                  +33.7 ps            +33.7 ps
IR drop                     0.71%               0.71%
power                       187.5 mW            187.5 mW
synthesized top cells       3,562               3,592
cells changed               95 (1.80%)          0 (base_layers)
nets rerouted               449                 40
flat setup at SS            +15.0 ps            +15.1 ps
flat hold at FF             +9.0 ps             +9.0 ps
==========================  ==================  ==================

After these runs the configuration's ``layers`` list took in every layer
that the change leaves alone (V0, and V5 to Pad); ``--only frozen`` on the
same build passes all 17 items.

The first run of the configuration failed one goal of the project's own,
``cells_added + cells_resized + cells_moved + cells_removed`` at most 0,
with ``cells_added`` = 3 while ``base_layers`` found no change. The
command lists a cell in its netlist comparison only once the cell has a
connection, and the change connects three tie-high cells whose outputs were
open in the revision. The goal now counts resized, moved and removed
cells, and reports the connected ones apart; ``base_layers`` judges cells,
places and fill. A base that gives each spare tie-high cell an output net
would make that figure read 0; it was not rebuilt for it.

Not checked
-----------

* The spare gates' inputs tied low and the tie-high cells are new
  connections of existing cells; the command's ``base_layers`` item judges
  cells and fill, the masks script the wires.
