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
(`opn_row`). It is delivered in two revisions: the base, and an ECO revision
for the chip's second floorplan, which moves the AXI4-Stream pins to the
north edge and raises the mesh link and inject budgets.

![Row layout](runs/opn_row.png)

**Status:** release 1.0. The partition `opn_part` is signed off (SIGNOFF
PASS). The row `opn_row`, in both revisions, is not: each sign-off run is
OPEN on two items that the sign-off command cannot judge at a row whose pins
lie on its partitions' pins. See "Closed and open" below.

## Targets and results

Figures come from the runs of 2026-12-20 on the build of commit fdbc673
(`make layout`, `make eco-row`, the `signoff` command with `--record`, and
`make own-checks own-checks-eco report-revision-budgets`); the commits after
it add the revision's scripts, views, checks and documents and leave both
layouts as they are. A clean checkout of commit 9f6ea00 beside the locked
limits (`make -k signoff`) gave the same sign-off figures for the partition,
the row and its revision. "Sign-off" is the `signoff` command's run; "flat" is the
project's flat timing of the routed row with every partition's parasitics.
Records: runs/2026-12-20-row-revision-budgets.rst and
runs/2026-12-20-eco-revision.rst.

| target | specification | `opn_part` | `opn_row` base | `opn_row` revision |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0 | +14.5 ps (sign-off) | +6.0 ps on the partition views (sign-off); flat +13.0 ps | +5.2 ps on the partition views at the revision's budgets (sign-off); flat +12.7 ps |
| hold at SS and FF | slack >= 0 | +7.3 ps at FF, +40.6 ps at SS (sign-off) | +3.0 ps at FF, +31.3 ps at SS (sign-off); flat +6.4 ps at FF | +3.3 ps at FF, +34.5 ps at SS (sign-off); flat +7.3 ps at FF |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off) | met (sign-off) |
| port budgets | base: links 45%, PE ports and AXI4-Stream 40%, register port 35%; revision: links 55%, inject inputs 48% | partition times 55% and 48% (sdc passes) | base budgets (sdc passes) | revision budgets in its SDC (`make check-revision-budgets`; the command's sdc check reads the base's, see below) |
| revision budgets on the base layout | setup and hold >= 0 | n/a | flat at SS: credits +14.6, link inputs +14.6, inject data +20.5, inject valids +21.2 ps (was -25.4 to -18.2) | as base, unchanged partitions |
| outline | 12:1 strip; die at most 13,310 and 118,700 um2 (goals) | 133.92 x 99.36 um, 13,306 um2 | 1,194.48 x 99.36 um, 12.02:1, 118,684 um2 | the base's |
| partition utilization | 52% | 50.7% (sign-off) | n/a | n/a |
| channels | at most 12 um | n/a | 10.368 um | the base's |
| SLVT share | at most 35% | 11.4% | 2.1% of its own cells, 11.2% of the row | 3.1% of its own cells, 11.2% of the row |
| skew across the block | at most 100 ps | tree 35.8 ps (sign-off) | 50.3 ps at SS, 43.4 ps at FF over every register and SRAM clock pin (flat) | 48.9 ps at SS, 42.9 ps at FF (flat) |
| static IR drop | 1% per level | 0.42%, 23.2 mW with 2 mW per SRAM (sign-off, estimate: typical-only SRAM model) | 0.69% at 186.5 mW (sign-off, estimate) | 0.69% at 186.5 mW (sign-off, estimate) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off; DRC on 240 of 1,200 windows, and clean in two more draws, seeds 2 and 3, which together with the first reach about half of the die) | pass (sign-off; DRC on 240 of 1,200 windows) |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,334 synthesized, 24,033 placed | 3,562 synthesized, 5,203 placed of its own; the row places 197,467 (96% of 205,000) | 114 of 5,203 top cells changed (2.19%, at most 3%) |
| AXI4-Stream pins | north edge within 60 um of the west end | n/a | west edge | 0.5 to 39.6 um on the north edge, M3 and M5 (`make check-revision`) |
| equivalence with the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass | `make equiv-row-eco` proves it (8 partitions as boxes); sign-off equiv and rtl pass |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) | the same RTL |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles | the same |
| mutants, coverage | 85%/70% caught, 90% lines and branches | 30/30, 20/20; 99.1% lines, 99.3% branches | 29/30, 19/20; both survivors are equivalent at the row's ports (runs/2026-12-20-release.rst); 100% lines and branches | 29/30, 19/20, the same two survivors; 100% lines and branches |

## Closed and open

Closed:

- RTL of every unit at full size, all 32 SRAMs. It was frozen at commit
  1fccbfc and changed at commit 88e46bc for three faults that a second
  review of the plan found. The ECO revision changes no RTL.
- The testbench (eleven runs, about 9 s in Verilator) passes in Verilator
  and in the simulator and reads link_rate_pct and match_rate_pct at 100.
  The three Murphi models hold (`make model`).
- The partition passes its whole sign-off run (SIGNOFF PASS,
  runs/excerpts/opn_part-signoff-4.txt).
- The row's base layout meets the second floorplan's budgets in flat timing
  at SS and FF: the partition times its row inputs 50 ps later than their
  budgets and takes a hold margin per row interface
  (runs/2026-12-20-row-revision-budgets.rst).
- The ECO revision is a scripted stage on the routed base (`make eco-row`,
  scripts in `eco/`): AXI4-Stream pins on the north edge, revision budgets,
  2.19% of the top's cells changed, clock tree, partitions, SRAMs and grid
  frozen (the sign-off run's `frozen` check), proved equal to the RTL
  (runs/2026-12-20-eco-revision.rst).
- Hand-off views of both levels and revisions (GDS, LEF, Liberty and SPEF at
  SS, TT and FF, netlist, SDC of each mode), pin orders in `doc/pins/`, and
  integration notes in doc/integration.rst.
- Own checks: scan shift through every chain (16 in the partition, 9 in the
  row), no unknown control output after reset, SLVT share, outline and
  channels, flat timing and skew, and for the revision its pins, disturbance
  and budgets. Each fails on its bad input (`make own-checks-bad`).

Open (listed in `signoff/pending`; the row is **not signed off**):

- Row parasitics and port buffers, in both revisions: the row's pins lie on
  the partition pins, as planned, so the sign-off command finds 7,360 nets
  without parasitics and 7,409 ports without a top-level buffer. Both stay
  listed as faults of the command (signoff 1.6d reads them as before), with
  the checks that stand in: the same run's routing and LVS, and the
  partition's own parasitics and port buffers.
- The revision's port budgets in the command's sdc check: the revision's
  configuration includes the locked base limits, whose port entries bind
  first, so the check holds the revision to 45% and 40%. An SDC with the
  link inputs at 50% passed it. `make check-revision-budgets` holds the
  revision's written SDC to 55% and 48% instead.
- The tightest figure is the row's hold at FF on the partition views
  (+3.0 ps in sign-off, on `inj_data` into partition 1), about 9 ps below
  the flow's own reading of the same views.

## Release 1.0

Release 1.0 is the commit that carries this README. Against the earlier
state:

- The partition's row inputs take a 50 ps setup allowance and one hold
  margin per interface, so the base layout meets the second floorplan's
  budgets at the row.
- The ECO revision of the row, its sign-off configuration with a `[frozen]`
  table and disturbance goal, its own checks and its proof.
- Hand-off SDC of each mode, pin orders, integration notes for both
  revisions, and the outline goals of the locked limits.
- The top's size in doc/spec.rst is the measured one (3,562 synthesized and
  5,203 placed cells against the plan's 12,500); nothing was added to reach
  the estimate.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs the function checks of both levels (lock, design, testbench and
mutants), the partition's flow from synthesis through global placement with
its floorplan and scan check, equivalence of the placed and stitched
partition netlist with the RTL, and the early constraint check of both
levels and of the revision. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the link credit loop, the matching pipeline and the register handshake (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels of the base to GDS and hand-off views |
| `make eco-row` | the ECO revision of the row from the routed base, with its GDS and views |
| `make equiv-row-eco` | proof of the revision's netlist against the RTL |
| `make pin-orders` | the pin order files in `doc/pins/` |
| `make -k signoff` | both revisions from a clean checkout to GDS, the sign-off command on each configuration, two more DRC draws at the row, the own checks of both revisions with their bad inputs, the revision's budgets on the base, the proof and the pin orders |

Tools the project needs: the sign-off command `signoff` (installed on the
build machine; the project's configurations are in `signoff/`), the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA,
KLayout, and rumur for `make model`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `opn_pkg.sv` holds the field layouts and the buffer depth |
| `tb/` | the self-checking row testbench and its reference model |
| `model/` | Murphi models of the protocols |
| `constraints/` | SDC of both levels, by mode, clock and interface |
| `flow/` | the layout flow library (setup, floorplan, power grid, placement, clock tree, routing, views) and make includes |
| `eco/` | the ECO revision's constraints, script and make include |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan, scan, outline, Vt share, flat timing, revision targets) and the pin order writer |
| `doc/` | specification, interface, design review, integration notes and pin orders |
| `runs/` | the table of runs and a record of each run that decided something |
