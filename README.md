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
(`opn_row`).

![Row layout](runs/opn_row.png)

**Status:** the partition `opn_part` is signed off (SIGNOFF PASS); the row
`opn_row` is not. See "Closed and open" below.

## Targets and results

Figures come from the build of commit 704bd5d's flow (runs of 2026-12-20)
unless the row names another. "Sign-off" is the `signoff` command's run; the
records in `runs/` give the reports.

| target | specification | `opn_part` | `opn_row` |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0 | +2.1 ps (sign-off, PASS) | -45.6 ps on pin-to-pin credit inputs (sign-off, open) |
| hold at SS and FF | slack >= 0 | +6.3 ps at FF, +38.1 ps at SS (sign-off) | -31.0 ps on pin-to-pin link inputs (sign-off, open) |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off) |
| port budgets, uncertainty, derates | limits file | sdc passes | sdc passes |
| outline | 12:1 strip | 127.9 x 95.6 um | 1,146.1 x 95.6 um, 12.0:1 |
| partition utilization | 52% | 51.9% routed (sign-off) | n/a |
| channels | at most 12 um | n/a | 10.4 um |
| layers | partition M1-M5, top to M7 | routing passes | routing passes |
| SLVT share | at most 35% | 7.0% | 3.2% of its own cells, 6.9% of the row (build before the grid change) |
| skew across the block | at most 100 ps | tree 8.7 ps | 96.9 ps at SS over register clock pins (flow measurement, build before the grid change); own script open |
| static IR drop | 1% per level | 0.41%, 23.8 mW with 2 mW per SRAM (sign-off) | 0.82% with the partitions' 190.5 mW (sign-off) |
| DRC, LVS | clean | pass (sign-off) | LVS passes; DRC passed on an earlier build (runs/excerpts/opn_row-signoff-1.txt), not rerun since the grid change |
| cells | about 205,000 placed, 24,000 and 12,500 (estimates) | 12,120 synthesized, 21,688 placed | 3,537 synthesized, 5,720 placed of its own; row 100,497 synthesized and 179,224 placed (87% of 205,000) |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles |
| mutants, coverage | 85%/70% caught, 90% lines and branches | 28/30, 20/20; coverage passes | 29/30, 20/20; coverage passes |
| ECO revision | second floorplan, at most 3% of cells | not started | not started |

## Closed and open

Closed, with the sign-off command's figures:

- RTL of every unit at full size, all 32 SRAMs, frozen at commit 1fccbfc.
  From there an RTL change needs a reason from a report, a review or a
  failing test, written in its commit.
- The testbench (nine runs, 9 s in Verilator) passes in Verilator and in the
  simulator, reads link_rate_pct and match_rate_pct at 100, and catches the
  mutants above. The three Murphi models hold (`make model`).
- The partition `opn_part` is routed to GDS with its hand-off views and
  passes its whole sign-off run (SIGNOFF PASS, 27 checks, record in
  runs/excerpts/opn_part-signoff-2.txt and runs/signoff.csv).
- The row `opn_row` is routed to GDS on the partition's routed views, with
  the symmetric clock tree of the plan. Placement, routing, LVS, grid,
  power, IR (0.82%), equivalence, structure, crossings, clocks, constraints
  and the partition's level pass.
- Scan: eight chains through all partitions and back, and one chain of the
  `reg_clk` flops, shift in simulation; no control output is unknown after
  reset (own checks).

Open (listed in `signoff/pending`; the design is **not signed off**):

- Row slack at the inputs that go straight onto partition pins: the row's
  derates over about 950 ps of clock insertion leave these paths a window
  about 60 ps short (setup -45.6 ps, hold -31.0 ps).
- Row parasitics and port buffers: the row's pins lie on the partition pins,
  as planned, so the sign-off command finds those nets without parasitics
  and those ports without a top-level buffer. Both are listed as faults of
  the command, with the checks that stand in.
- Own checks, on the build before the grid change: flat setup at SS reads
  -66.1 ps on the credit inputs; the skew script counts clock-gate pins and
  derates (300.9 ps) where the spread over register clock pins is 96.9 ps.
- The row's whole sign-off run on this build has not been made. Every
  group but DRC, coverage, mutants and gate-level simulation ran on it
  (runs/excerpts/opn_row-signoff-2.txt); DRC (about 50 minutes at this
  level) and gate-level simulation passed on an earlier build
  (runs/excerpts/opn_row-signoff-1.txt), before the row's strap density was
  doubled.
- The row synthesizes to 100,497 cells and places 179,224 (scan, clock
  trees, repair and hold buffers included) against the estimate of 205,000,
  at the largest buffer depth (6). The RTL needs fewer cells than the plan
  assumed, and nothing is added to reach the estimate.
- The ECO revision has not been started.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make check

It runs the function checks of both levels (lock, design, testbench and
mutants), the partition's flow from synthesis through global placement with
its floorplan and scan check, equivalence of the placed and stitched
partition netlist with the RTL, and the early constraint check of both
levels. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the link credit loop, the matching pipeline and the register handshake (outside CI) |
| `make synth` | synthesis of both levels |
| `make opn_part_place`, `make opn_row_place` | floorplan, power grid, scan and placement of one level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each |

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
| `flow/` | the layout flow library (setup, floorplan, power grid, placement, clock tree, routing) and make includes |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan, scan, outline, Vt share, flat timing) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
