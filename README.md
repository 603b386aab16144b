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

**Status:** release 1.1. The partition `opn_part` is signed off (SIGNOFF
PASS). The row `opn_row` is not, in any of its three revisions: each
sign-off run is OPEN on the same two items, which the sign-off command
cannot judge at a row whose pins lie on its partitions' pins, and passes
every other check. See "Closed and open" below.

## Targets and results

Figures come from the release 1.1 build (the layout scripts of commit
4962d92, built with `make layout eco-row metal-row` into one build folder),
its sign-off runs with `--record` (runs/signoff.csv) and the own checks
(`make own-checks own-checks-eco own-checks-metal
report-revision-budgets`). "Sign-off" is the `signoff` command's run;
"flat" is the project's flat timing of the routed row with every
partition's parasitics. Records: runs/2026-12-20-spare-cells.rst and
runs/2026-12-20-metal-revision.rst. A clean checkout of commit 4a30e71
beside the locked limits ran `make -k -j 3 signoff` in 93 minutes: it
rebuilt the same four layouts (identical DEFs), and the four sign-off runs
gave the same figures and verdicts, the lock check passing in each. Its
own checks had started before the layouts existed, a fault of that
commit's Makefile fixed in commit 5223596; run again there with
`make -k signoff-own-checks`, they all passed, bad inputs included.

| target | specification | `opn_part` | `opn_row` base | second floorplan | metal revision |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0 | +13.9 ps (sign-off) | +19.8 ps on the partition views (sign-off); flat +34.0 ps | +0.4 ps at the revision's budgets (sign-off); flat +15.0 ps | +0.3 ps at the revision's budgets (sign-off); flat +15.1 ps |
| hold at SS and FF | slack >= 0 | +7.6 ps at FF, +41.0 ps at SS (sign-off) | +7.9 ps at FF, +33.7 ps at SS (sign-off); flat +9.0 ps at FF | +8.3 ps at FF, +33.7 ps at SS (sign-off); flat +9.0 ps at FF | +8.3 ps at FF, +33.7 ps at SS (sign-off); flat +9.0 ps at FF |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off) | met (sign-off) | met (sign-off) |
| port budgets | base: links 45%, PE ports and AXI4-Stream 40%, register port 35%; revision: links 55%, inject inputs 48% | partition times 55% and 48% (sdc passes) | base budgets (sdc passes) | revision's budgets, locked and held by the sdc check | as the second floorplan |
| revision budgets on the base layout | setup and hold >= 0 | n/a | flat at SS: credits +22.4 and +24.1, link inputs +16.0 and +19.7, inject data +24.0, inject valids +29.9 ps | as base, unchanged partitions | the same |
| outline | 12:1 strip; die at most 13,310 and 118,700 um2 (goals) | 133.92 x 99.36 um, 13,306 um2 | 1,194.48 x 99.36 um, 12.02:1, 118,684 um2 | the base's | the base's |
| partition utilization | 52% (+-2 points, derived in doc/spec.rst) | 51.1% with spare cells (sign-off) | n/a | n/a | n/a |
| channels | at most 12 um | n/a | 10.368 um | the base's | the base's |
| SLVT share | at most 35% | 11.2% | 2.1% of its own cells, 11.0% of the row | 3.1% of its own cells, 11.0% of the row | 3.1%, 11.0% |
| skew across the block | at most 100 ps | in the row's figure | 44.7 ps at SS, 36.4 ps at FF over every register and SRAM clock pin (flat) | 47.3 ps at SS, 36.0 ps at FF (flat) | 47.7 ps at SS, 35.9 ps at FF (flat) |
| static IR drop | 1% per level | 0.44%, 23.3 mW with 2 mW per SRAM (sign-off, estimate: typical-only SRAM model) | 0.71% at 187.5 mW (sign-off, estimate) | 0.71% at 187.5 mW (sign-off, estimate) | 0.71% at 187.5 mW (sign-off, estimate) |
| DRC, LVS | clean | pass (sign-off); DRC clean on 114 of 140 windows over the sign-off draw and 14 more (`make drc-draws`) | pass (sign-off); DRC clean on 773 of 1,200 windows over the sign-off draw and 4 more, 188 of the 240 in the west region, channels and east region | pass (sign-off, 240 windows) | pass (sign-off, 240 windows) |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,334 synthesized; 24,542 placed, 260 of them spare | 3,562 synthesized; 5,278 placed of its own, 120 spare; the row places 201,614 (199,414 without spares, 97% of 205,000) | 1 added and 94 resized of 5,278 top cells, 449 nets rerouted (sign-off figures) | no cell added, removed, moved or resized (sign-off `frozen`, `base_layers`) |
| revision's own targets | AXI4-Stream pins on the north edge within 60 um of the west end; at most 3% of cells changed; metal only | n/a | west edge | 0.5 to 39.6 um on the north edge, M3 and M5 (`make check-revision`); 1.80% of the top's cells changed (sign-off goal, at most 3%) | masks M1 to M5 and V1 to V4 changed, V5 and above unchanged (sign-off `frozen` layers and `make metal-row`) |
| equivalence with the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass | `make equiv-row-eco` (partitions as boxes); sign-off equiv and rtl pass | `make equiv-row-metal` against the patched RTL (the unchanged netlist fails it); sign-off equiv and rtl pass |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) | the same RTL | 100, 100 (patched testbench) |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles | the same | the same |
| mutants, coverage | 85%/70% caught, 90% lines and branches | 30/30, 20/20; 99.1% lines, 99.3% branches | 29/30, 19/20; both survivors are equivalent at the row's ports (runs/2026-12-20-release.rst); 100% lines and branches | the same RTL | 29/30, 19/20, the same two survivors; 100% lines and branches |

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
- Spare cells in both levels (26 groups in the partition, 12 in the top),
  on chains and clock trees, with the base closed again
  (runs/2026-12-20-spare-cells.rst).
- The partition passes its whole sign-off run (SIGNOFF PASS,
  runs/excerpts/opn_part-signoff-5.txt).
- The row's base layout meets the second floorplan's budgets in flat timing
  at SS and FF.
- The second floorplan's revision is a scripted stage on the routed base
  (`make eco-row`), now held to its budgets by the sign-off command through
  the locked limits.
- The metal revision is a scripted stage on the second floorplan's routed
  row (`make metal-row`): 12 spare gates and a spare flop, 40 nets
  rerouted, frozen on base layers, tree, pins and the layers from V5 up
  (runs/2026-12-20-metal-revision.rst).
- Hand-off views of both levels and all revisions (GDS, LEF, Liberty and
  SPEF at SS, TT and FF, netlist, SDC of each mode), pin orders in
  `doc/pins/`, the register map of each revision in doc/interface.rst and
  integration notes in doc/integration.rst.
- Own checks: scan shift through every chain (16 in the partition, 9 in the
  row), no unknown control output after reset, SLVT share, utilization,
  outline and channels, flat timing and skew with no unannotated driver,
  the moved AXI4-Stream pins, and the metal revision's masks. Each fails on
  its bad input (`make own-checks-bad`, `make equiv-row-metal-bad`).

Open (listed in `signoff/pending`; the row is **not signed off**):

- Row parasitics and port buffers, in all three revisions: the row's pins
  lie on the partition pins, as planned, so the sign-off command finds 7,360
  nets without parasitics and 7,410 ports without a top-level buffer. Both
  stay listed as faults of the command (signoff 1.6d reads them as before),
  with the checks that stand in: the same run's routing and LVS, and the
  partition's own parasitics and port buffers.
- DRC is judged on a draw of 10 um windows weighted toward dense wiring.
  Over the sign-off draw and further `--seed` draws (`make drc-draws`),
  every window checked is clean, but 26 of the partition's 140 windows
  (mostly over the SRAMs, where little wiring draws them) and 427 of the
  row's 1,200 are unchecked, among them 52 of the 240 in the west region,
  channels and east region that only the row has. Covering them all would
  take about 16 more row draws of half an hour each.
- The tightest figure is the second floorplan's setup at SS on the north
  link flits into partition 6 at 55%, +0.4 ps in sign-off (release 1.0:
  +5.2 ps). The spare flops made the partition's tree 11 ps later; the one
  more delay-line cell at the top that restored the row's hold at FF
  (from -6.7 to +7.9 ps) took that setup. A finer step than one buffer was
  not tried in this release.

## Release 1.1

Release 1.1 is the commit that carries this README. Against release 1.0
(commit 4b5c269, which still builds):

- Spare cells in both levels, placed after the first global placement, with
  the partition's groups kept off its worst paths and the top's delay line
  following the partition's later tree.
- The metal revision of the register port (STATUS.alloc_failed,
  ID.version 0x02), its patches, plan and stage, its sign-off configuration
  with a `[frozen]` table, and its proof.
- The second floorplan's budgets come from the locked limits; the project's
  checks that repeated the command's are gone.
- Flat timing annotates every driver; the utilization tolerance is derived;
  `make drc-draws` counts DRC windows over further draws.
- CI runs the metal revision's patched copy and its early check, in
  parallel with the other levels.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make -j 4 --output-sync=target check

It runs the function checks of both levels and of the metal revision's
patched copy (lock, design, testbench, coverage and mutants), the
partition's flow from synthesis through global placement with its
floorplan and scan check, equivalence of the placed and stitched partition
netlist with the RTL, and the early constraint check of every level and
revision, side by side. A clean clone of commit 94c697a ran it with an
empty HOME in 12 minutes on an idle build machine (28 minutes while other
work loaded it). Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the link credit loop, the matching pipeline and the register handshake (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels of the base to GDS and hand-off views |
| `make eco-row` | the second floorplan's revision from the routed base, with its GDS and views |
| `make metal-row` | the metal revision from the second floorplan's routed row, with its GDS, views and changed masks |
| `make equiv-row-eco`, `make equiv-row-metal` | proofs of the revisions' netlists against the RTL and the patched RTL |
| `make pin-orders` | the pin order files in `doc/pins/` |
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
| `scripts/` | the project's own checks (floorplan, scan, outline, Vt share, flat timing, revision pins, DRC window count) and the pin order writer |
| `doc/` | specification, interface, design review, integration notes and pin orders |
| `runs/` | the table of runs and a record of each run that decided something |
