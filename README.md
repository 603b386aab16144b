# Chinchilla-OPN

Chinchilla-OPN is one row of the tagged-token operand network of an eight-row
dataflow accelerator. The row lies between two PE rows. It takes result tokens
from the 32 PEs to its north, routes them over an 8 x 8 mesh with XY routing
and credit flow control, pairs the operands of each instruction instance in
SRAM matching stores, and delivers the pairs to the 32 PEs to its south. A
128-bit AXI4-Stream bridge, a context allocator and a register port sit at
the west end.

It is built in ASAP7 at 937 ps (1.067 GHz) at SS, 0.63 V, 100 C, as eight
copies of one hardened partition (`opn_part`: router, four inject FIFOs,
matching unit with four 256 x 64 SRAMs, eject stage) under the row top
(`opn_row`). Both levels carry spare cells for metal-only fixes. The row is
delivered in three revisions: the base; the revision for the chip's second
floorplan, which moves the AXI4-Stream pins to the north edge and raises the
mesh link and inject budgets; and the metal revision of that one, which adds
STATUS.alloc_failed to the register port and reads ID.version 0x02, changed
on M1 to M5 alone.

![Row layout](runs/opn_row.png)

**Status:** release 1.2. The partition `opn_part` is signed off (SIGNOFF
PASS). The row `opn_row` is not, in any of its three revisions: each
sign-off run is OPEN on three items. Two the sign-off command cannot judge
at a row whose pins lie on its partitions' pins (one of them also holds 50
west-edge ports whose buffering is open), and the third is the project's
5 ps hold floor, missed by up to 4.6 ps. Every other check passes. See
"Closed and open" below.

## Targets and results

Figures come from a clean checkout of commit 4ae5e6e beside the locked
limits, built and signed off with `make -k -j 3 signoff` in 104 minutes
(08:00 to 09:44 on this machine, with partition DRC draws running beside it): its four sign-off runs with `--record` (runs/signoff.csv,
excerpts runs/excerpts/opn_part-signoff-6.txt, opn_row-signoff-6.txt, opn_row_eco-signoff-3.txt and opn_row_metal-signoff-2.txt) and its own checks. "Sign-off"
is the `signoff` command's run; "flat" is the project's flat timing of the
routed row with every partition's parasitics. Records:
runs/2026-12-21-hold-recovery.rst and runs/2026-12-21-west-port-buffers.rst.

| target | specification | `opn_part` | `opn_row` base | second floorplan | metal revision |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0; project floor 5 ps | +18.2 ps (sign-off) | +11.2 ps on the partition views (sign-off); flat +20.8 ps | +8.8 ps at the revision's budgets (sign-off); flat +18.0 ps | +8.8 ps at the revision's budgets (sign-off); flat +17.5 ps |
| hold at SS and FF | slack >= 0; project floor 5 ps | +10.0 ps at FF, +32.9 ps at SS (sign-off) | **+0.4 ps** at FF (sign-off, floor missed); flat +8.5 ps at FF | **+0.9 ps** at FF (sign-off, floor missed); flat +8.3 ps at FF | **+0.8 ps** at FF (sign-off, floor missed); flat +8.3 ps at FF |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off) | met (sign-off) | met (sign-off) |
| port budgets | base: links 45%, PE ports and AXI4-Stream 40%, register port 35%; revision: links 55%, inject inputs 48% | partition times 55% and 48% (sdc passes) | base budgets (sdc passes) | revision's budgets, locked and held by the sdc check | as the second floorplan |
| partition hold-fix cells | at most 3,500 (release 1.2) | 3,123 (scan 385, inputs 2,179, internal 559), against 5,801 (`make check-hold-cells`) | n/a | n/a | n/a |
| outline | 12:1 strip; die at most 13,310 and 118,700 um2 (goals) | 133.92 x 99.36 um, 13,306 um2 | 1,194.48 x 99.36 um, 12.02:1, 118,684 um2 | the base's | the base's |
| partition utilization | 52% (+-2 points, derived in doc/spec.rst) | **49.1%** (sign-off), below the band: the hold recovery took out 2.0 points of cells in the fixed outline | n/a | n/a | n/a |
| channels | at most 12 um | n/a | 10.368 um | the base's | the base's |
| SLVT share | at most 35% | 12.2% | 1.9% of its own cells, 11.9% of the row | 2.9% of its own cells, 11.9% of the row | 2.9%, 11.9% |
| skew across the block | at most 100 ps | in the row's figure | 51.5 ps at SS, 40.5 ps at FF over every register and SRAM clock pin (flat) | 51.5 ps at SS, 40.1 ps at FF (flat) | 51.5 ps at SS, 40.0 ps at FF (flat) |
| static IR drop | 1% per level | 0.45% (sign-off, estimate: typical-only SRAM model) | 0.69% (sign-off, estimate) | 0.69% (sign-off, estimate) | 0.69% (sign-off, estimate) |
| power (sign-off, TT, sustained workload) | none | 23.18 mW: logic 3.15 mW (clock 1.00, sequential 1.27, combinational 0.88), SRAMs 20.03 mW | 186.70 mW: the top's logic 1.26 mW (clock 0.82, sequential 0.40, combinational 0.03) and eight partitions at 23.18 mW, so 26.5 mW of logic and 160.2 mW of SRAMs | 186.71 mW, the same split | 186.71 mW, the same split |
| DRC, LVS | clean | pass (sign-off); DRC clean on 117 of 140 windows over the sign-off draw and 18 more (`make drc-draws`) | pass (sign-off); DRC clean on 240 of 1,200 windows (the sign-off draw), 73 of the 240 in the west region, channels and east region | pass (sign-off, 240 windows) | pass (sign-off, 240 windows) |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,334 synthesized; 21,481 placed, 260 of them spare | 3,562 synthesized; 5,382 placed of its own, 120 spare; the row places 177,230, 86% of the estimate of 205,000, since the hold recovery took 3,061 cells out of each partition | 1 added, 103 resized and 1 moved of 5,383 top cells, 459 nets rerouted (sign-off figures) | no cell resized, moved or removed (sign-off `frozen`, `base_layers`); 3 spare tie-high cells newly connected count as added |
| revision's own targets | AXI4-Stream pins on the north edge within 60 um of the west end; at most 3% of cells changed; metal only | n/a | west edge | 1.95% of the top's cells changed (sign-off goal, at most 3%); AXI4-Stream pins on the north edge (`make check-revision`) | masks M1 to M5 and V1 to V4 changed, V5 and above unchanged (sign-off `frozen` layers, 17 of 17, and `make metal-row`); 40 nets rerouted |
| equivalence with the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass | `make equiv-row-eco` (partitions as boxes); sign-off equiv and rtl pass | `make equiv-row-metal` against the patched RTL (the unchanged netlist fails it); sign-off equiv and rtl pass |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) | the same RTL | 100, 100 (patched testbench) |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles | the same | the same |
| mutants, coverage | 85%/70% caught, 90% lines and branches | 30/30, 20/20; 99.1% lines, 99.3% branches | 29/30, 19/20; both survivors are equivalent at the row's ports (runs/2026-12-20-release.rst); 100% lines and branches | the same RTL | 29/30, 19/20, the same two survivors; 100% lines and branches |

Power. The sign-off command counts each SRAM at its Liberty clock-pin
energy, charged on every clock edge whatever `ce_in` is (3.0 mW a macro at
the workload), and the locked limits add 2 mW a macro on top, so that
power and IR drop assume at least the specification's 2 mW per macro. A
partition's 20.03 mW of SRAM power is therefore 12.03 mW of Liberty energy
and 8 mW of that allowance, and its logic draws 3.15 mW.

## Closed and open

Closed:

- RTL of every unit at full size, all 32 SRAMs. It was frozen at commit
  1fccbfc and changed at commit 88e46bc for three faults that a second
  review of the plan found. The second floorplan's revision changes no RTL;
  the metal revision's change is a patch in `eco/metal/`.
- The testbench (eleven runs, about 9 s in Verilator) passes in Verilator
  and in the simulator and reads link_rate_pct and match_rate_pct at 100.
  The patched testbench checks STATUS.alloc_failed and ID.version in its
  errors and reg_reset runs, and fails on the released RTL. The three
  Murphi models hold (`make model`).
- The partition passes its whole sign-off run (SIGNOFF PASS,
  runs/excerpts/opn_part-signoff-6.txt), with 3,123 hold-fix cells against
  5,801 in release 1.1: the scan segments follow the clock leaves, the
  library's delay cells serve hold repair, and the inputs' hold margins come
  from flat timing of the row (runs/2026-12-21-hold-recovery.rst).
- The second floorplan's setup at its budgets is +8.8 ps in sign-off,
  against +0.4 ps in release 1.1.
- Spare cells in both levels, the second floorplan's revision
  (`make eco-row`) and the metal revision (`make metal-row`) as in release
  1.1, rebuilt on this partition.
- Hand-off views of both levels and all revisions (GDS, LEF, Liberty and
  SPEF at SS, TT and FF, netlist, SDC of each mode), pin orders in
  `doc/pins/`, the register map of each revision in doc/interface.rst and
  integration notes in doc/integration.rst.
- Own checks of each revision: scan shift through every chain (16 in the
  partition, 9 in the row), no unknown control output after reset, SLVT
  share, outline and channels, flat timing and skew with no unannotated
  driver, the moved AXI4-Stream pins, the metal revision's masks and the
  partition's hold-fix cells pass; the utilization check fails (open,
  below). Each check fails on its bad input (`make own-checks-bad`,
  `make equiv-row-metal-bad`).

Open (listed in `signoff/pending` where the sign-off command judges them;
the row is **not signed off**):

- Row parasitics, in all three revisions: the row's pins lie on the
  partition pins, as planned, so the sign-off command finds 7,360 nets
  without parasitics. This stays listed as a fault of the command (signoff
  1.6d reads it as before), with the same run's routing and LVS and the
  partition's own parasitics standing in.
- Row port buffers, in all three revisions: 7,360 of the 7,410 listed ports
  lie on partition pins, with their buffers inside the partition, which the
  command does not look into. The other 50 are west-edge ports that drive
  logic with no top-level buffer (design review R21). A flow that buffers
  them was built and signed off for slack: its rebuilt top tree clocked
  partitions 4 and 6 about 15 ps earlier, and the second floorplan's setup
  fell to -23.9 ps, so it is not released (runs/2026-12-21-west-port-buffers.rst).
  The spare tie-high cells' output nets, which would let the metal
  configuration count added cells again, came with that rebuild and are not
  released either; the metal goal still counts resized, moved and removed
  cells, and `cells_added` reads 3.
- The 5 ps hold floor at the row, in all three revisions: +0.4 ps on the
  north link flits into partition 1 (second floorplan +0.9 ps). The
  sign-off reads the row's inputs 17 ps worse at FF than flat timing, and
  the top tree's partition pins spread by up to 17 ps at FF, the odd
  partitions latest. Three attempts moved the miss to another input class
  or partition (runs/2026-12-21-hold-recovery.rst).
- The partition's utilization, 49.1% against the 52% +-2 points of the
  spec: the outline was fixed at RTL freeze, and the hold recovery took out
  264 um2 of cells. `make check-outline` fails on it.
- DRC is judged on a draw of 10 um windows weighted toward dense wiring.
  Over the sign-off draw and 18 further
  `--seed` draws of the partition (seeds 2 to 19, on the same GDS in a
  second checkout), every window checked is clean, but 23 of the
  partition's 140 windows are unchecked, mostly over the SRAMs where little
  wiring draws them; the count estimates about 140 more draws for them. At
  the row only the sign-off draw ran on this layout: 240 of 1,200 windows,
  73 of the 240 in the west region, channels and east region. About 34
  further row draws of half an hour each would be needed, and none ran in
  this release.

## Release 1.2

Release 1.2 is the commit that carries this README. Against release 1.1
(commit 5fa6263, which still builds):

- Hold-fix recovery in the partition: scan segments ordered by clock leaf
  once the tree stands, shift-mode hold repaired at the flow's margin, the
  library's delay cells for hold repair and SLVT delay-cell pads sized to
  each input's miss, and input hold margins set from flat timing of the row
  (none on the neighbour inputs). `make check-hold-cells` counts the cells
  by cause, and `make report-delay-cells` writes the spec's table of delay
  cells.
- A 5 ps goal on every sign-off slack in every configuration.
- The design review's findings R20 to R23 in doc/design_review.rst.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make -j 4 --output-sync=target check

It runs the function checks of both levels and of the metal revision's
patched copy (lock, design, testbench, coverage and mutants), the
partition's flow from synthesis through global placement with its
floorplan and scan check, equivalence of the placed and stitched partition
netlist with the RTL, and the early constraint check of every level and
revision, side by side. A clean clone of commit 3444c0b ran it with an
empty HOME in 14 minutes (815 s). Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the link credit loop, the matching pipeline and the register handshake (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels of the base to GDS and hand-off views |
| `make eco-row` | the second floorplan's revision from the routed base, with its GDS and views |
| `make metal-row` | the metal revision from the second floorplan's routed row, with its GDS, views and changed masks |
| `make equiv-row-eco`, `make equiv-row-metal` | proofs of the revisions' netlists against the RTL and the patched RTL |
| `make pin-orders` | the pin order files in `doc/pins/` |
| `make check-hold-cells` | the partition's hold-fix cells by cause, at most 3,500 (also part of the own checks) |
| `make report-delay-cells` | the hold cells' delay at FF against SS, the table in doc/spec.rst |
| `make drc-draws` | further DRC draws at both levels and the count of the windows they cover (outside `make signoff`) |
| `make -k -j 3 signoff` | every level and revision from a clean checkout to GDS, the sign-off command on each configuration one at a time, and beside them the own checks of each revision with their bad inputs, the revision's budgets on the base, the proofs and the pin orders |

Tools the project needs: the sign-off command `signoff` (installed on the
build machine; the project's configurations are in `signoff/`), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA,
KLayout with its Python module, flock, and rumur for `make model`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `opn_pkg.sv` holds the field layouts and the buffer depth |
| `tb/` | the self-checking row testbench and its reference model |
| `model/` | Murphi models of the protocols |
| `constraints/` | SDC of both levels, by mode, clock and interface |
| `flow/` | the layout flow library (setup, floorplan, power grid, placement, spare cells, clock tree, routing, views) and make includes |
| `eco/` | the second floorplan's revision (constraints, script) and the metal revision (patches, plan, stage, mask comparison, picture), with their make includes |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan, scan, outline, Vt share, flat timing, hold-fix cells, revision pins, DRC window count) and the pin order writer |
| `doc/` | specification, interface, design review, integration notes and pin orders |
| `runs/` | the table of runs and a record of each run that decided something |
