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

**Status:** the partition `opn_part` is signed off (SIGNOFF PASS). The row
`opn_row` is not: its sign-off run is OPEN on two items that the sign-off
command cannot judge at a row whose pins lie on its partitions' pins. See
"Closed and open" below.

## Targets and results

Figures come from `make -k signoff` in a clean checkout, with the layout of
commit 40ce965's flow (runs of 2026-12-20, record in
runs/2026-12-20-release.rst), unless the row names another. "Sign-off" is the
`signoff` command's run; "flat" is the project's flat timing of the routed
row with every partition's parasitics.

| target | specification | `opn_part` | `opn_row` |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0 | +20.9 ps (sign-off) | +26.4 ps on the partition views (sign-off); flat +13.2 ps at SS |
| hold at SS and FF | slack >= 0 | +8.1 ps at FF, +38.5 ps at SS (sign-off) | +3.9 ps at FF, +30.2 ps at SS (sign-off); flat +7.9 ps at FF, +32.2 ps at SS |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off) |
| port budgets | links 45%, PE ports and AXI4-Stream 40%, register port 35% | sdc passes; the partition takes the revision's 55% and 48% already | sdc passes at the base budgets; the revision's budgets are reported by `make report-revision-budgets` |
| outline | 12:1 strip | 133.9 x 99.4 um | 1,194.5 x 99.4 um, 12.02:1 |
| partition utilization | 52% | 51.5% routed (sign-off) | n/a |
| channels | at most 12 um | n/a | 10.4 um |
| layers | partition M1-M5, top to M7 | routing passes | routing passes |
| SLVT share | at most 35% | 12.1% | 2.0% of its own cells, 11.9% of the row |
| skew across the block | at most 100 ps | tree 24.9 ps (sign-off) | 68.8 ps at SS, 53.6 ps at FF, over every register and SRAM clock pin (flat) |
| static IR drop | 1% per level | 0.44%, 23.3 mW with 2 mW per SRAM (sign-off, estimate: typical-only SRAM model) | 0.69% with the partitions' 187.8 mW (sign-off, estimate) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off; DRC on 240 of the die's 1,200 windows, as the command samples) |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,423 synthesized, 25,499 placed | 3,562 synthesized, 5,283 placed of its own; the row places 209,275 (102% of 205,000) |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench; the match rate is the lower of rotating PEs and one PE) |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles |
| mutants, coverage | 85%/70% caught, 90% lines and branches | 29/30, 19/20 in the sign-off run; 30/30, 20/20 with the checks of commit c720d6c (function run); 99.1% lines, 99.3% branches | 29/30, 19/20; the two survivors are equivalent at the row's ports (runs/2026-12-20-release.rst); 100% lines and branches |
| ECO revision | second floorplan, at most 3% of cells | not started | not started |

## Closed and open

Closed, with the sign-off command's figures:

- RTL of every unit at full size, all 32 SRAMs. It was frozen at commit
  1fccbfc and changed at commit 88e46bc for three faults that a second
  review of the plan found (four-entry eject FIFOs so that one PE gets a
  word every cycle, an answer to a register request held through a
  front-end reset, and a store clear command). An RTL change needs a reason
  from a report, a review or a failing test, written in its commit.
- The testbench (eleven runs, about 9 s in Verilator) passes in Verilator
  and in the simulator and reads link_rate_pct and match_rate_pct at 100.
  The three Murphi models hold (`make model`).
- The partition `opn_part` is routed to GDS with its hand-off views and
  passes its whole sign-off run (SIGNOFF PASS, record in
  runs/excerpts/opn_part-signoff-3.txt and runs/signoff.csv).
- The row `opn_row` is routed to GDS on the partition's routed views. Its
  whole sign-off run passes 26 checks, slack, DRC, LVS, IR and the
  partition's level among them (runs/excerpts/opn_row-signoff-3.txt).
- The row's clock tree is balanced over the partitions' clock pins, with one
  leaf buffer beside each pin (runs/2026-12-20-row-clock-tree.rst).
- Scan: eight chains through all partitions and back, and one chain of the
  `reg_clk` flops, shift in simulation; no control output is unknown after
  reset (own checks).

Open (listed in `signoff/pending`; the design is **not signed off**):

- Row parasitics and port buffers: the row's pins lie on the partition pins,
  as planned, so the sign-off command finds 7,360 nets without parasitics
  and 7,409 ports without a top-level buffer. Both stay listed as faults of
  the command (retried with version 1.6d, which reads them the same way),
  with the checks that stand in: the same run's routing and LVS, and the
  partition's own parasitics and port buffers.
- The second floorplan's budgets (mesh links 55%, inject inputs 48%) are
  met by the partition alone, but not at the row, where such an input
  counts from the top's registers and the derates over the shared trunk
  earn no credit. Flat timing at SS with those budgets
  (`make report-revision-budgets`) reads setup -25.4 ps on the credits,
  -27.8 ps on the link flits and valids, -22.8 ps on inject data and
  -18.2 ps on inject valids, with hold at +84 ps or more at SS. The row is
  signed off at the base budgets; these misses belong to the ECO revision.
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
| `make -k signoff` | every level from a clean checkout to GDS, the sign-off command on each, the own checks with their bad inputs, and the revision's budgets |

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
