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

**Status:** release 1.4. The partition `opn_part` is signed off (SIGNOFF
PASS). The row is not: the base, the second floorplan's revision and the
metal revision are each SIGNOFF OPEN on the two items alone that the
sign-off command cannot judge at a row whose pins lie on its partitions'
pins (parasitics and port buffers of the 7,360 north and south ports).
Every other check and goal passes, the project's 5 ps floors included.
See "Closed and open" below.

## Targets and results

Figures come from a clean checkout of commit 25d7f48 beside the locked
limits, built and signed off with `make -k -j 3 signoff` from 02:23 on
2026-12-22 (make ended with exit status 0 after 4,705 s, 78 minutes): the
sign-off runs of every level and revision with `--record` (runs/signoff.csv; excerpts
runs/excerpts/opn_part-signoff-8.txt, opn_row-signoff-8.txt,
opn_row_eco-signoff-4.txt and opn_row_metal-signoff-3.txt), the own checks
of each revision with their bad inputs, the proofs and the pin orders of
that same make. "Sign-off" is the `signoff` command's run; "flat" is the
project's flat timing of the routed row with every partition's
parasitics. Later commits change documents and records alone. Records:
runs/2026-12-22-release-1.4.rst, and for the outline and the tree
runs/2026-12-21-outline-52.rst and runs/2026-12-21-top-clock-tree.rst.

| target | specification | `opn_part` | `opn_row` base | second floorplan | metal revision |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0; project floor 5 ps | +17.8 ps (sign-off) | +18.0 ps on the partition views, on the credit inputs at 55% (sign-off); flat +25.3 ps | +16.6 ps (sign-off) | +16.6 ps (sign-off) |
| hold at SS and FF | slack >= 0; project floor 5 ps | +8.6 ps at FF (sign-off) | +7.5 ps at FF on the north link credits into partition 5 (sign-off); flat +8.3 ps at FF | +7.9 ps at FF (sign-off) | +7.9 ps at FF (sign-off) |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off); flat shift hold +36.0 ps at SS | met (sign-off) | met (sign-off) |
| port budgets | base: links 45%, PE ports and AXI4-Stream 40%, register port 35%, credit inputs at the revision's 55% (plan); revision: links 55%, inject inputs 48% | partition times 55% and 48% (sdc passes) | base budgets, credit inputs 55% (sdc passes) | revision's budgets (sdc passes) | the revision's (sdc passes) |
| top clock tree | partition pins within 5 ps; top registers within 5 ps of the partitions' registers; transitions at most 60 ps at SS, partition pins within 10 ps | n/a | pins within 2.9 ps at SS and 2.1 ps at FF; top registers +1.1 and -4.2 ps; worst transition 55.1 ps, partition pins 40.1 to 41.5 ps (`make check-tree`, flat) | the base's tree (sign-off frozen check: 0 changes) | the base's tree |
| partition hold-fix cells | at most 3,500 | 2,588 (`make check-hold-cells`) | n/a | n/a | n/a |
| outline | 12:1 strip; die at most 13,000 and 116,400 um2 (goals) | 129.60 x 96.66 um, 12,527 um2 | 1,159.92 x 96.66 um, 12.00:1, 112,118 um2 | the base's | the base's |
| partition utilization | 52% (+-2 points) | 51.7% (`make check-outline`) | n/a | n/a | n/a |
| channels | at most 12 um | n/a | 10.368 um | the base's | the base's |
| SLVT share | at most 35% | 11.9% | 1.8% of its own cells, 11.6% of the row | 1.8%, 11.6% | 1.8%, 11.6% |
| skew across the block | at most 100 ps | in the row's figure | 46.6 ps at SS, 34.8 ps at FF over every register and SRAM clock pin (flat) | 46.1 ps at SS, 34.6 ps at FF (flat) | 46.0 ps at SS, 34.6 ps at FF (flat) |
| static IR drop | 1% per level | 0.45% (sign-off, estimate: typical-only SRAM model) | 0.79% (sign-off, estimate) | 0.79% | 0.79% |
| power (sign-off, TT, sustained workload) | none | 23.08 mW: logic 3.06 mW, SRAMs 20.03 mW | 185.75 mW: the top's logic 1.08 mW and eight partitions at 23.08 mW | 185.75 mW | 185.75 mW |
| DRC, LVS | clean | pass (sign-off draw); 0 violations in 32 further draws, 117 of 130 windows checked (`make drc-draws`' seeds 2 to 33) | pass (sign-off draw of 232 windows); 0 violations in 4 further draws, 740 of 1,160 windows checked, 207 of the 280 in the west region, channels and east region | pass (232 windows) | pass (232 windows) |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,313 synthesized; 20,813 placed (`make check-vt`); cell area 3,572.7 um2 | 3,583 synthesized; 5,556 placed of its own (5,590 in release 1.3), cell area 862.7 um2; the row places 172,060, 84% of the estimate of 205,000 | 38 of 5,556 top cells changed, 0.68% (the revision stage's count) | no cell added, removed, moved or resized |
| revision's own targets | AXI4-Stream pins on the north edge within 60 um of the west end; at most 3% of cells changed; metal only | n/a | west edge | AXI4-Stream pins on the north edge, east-most edge at 39.624 um (`make check-revision`) | M1 to M5 and V1 to V4 changed, V5 and above as the revision's (`masks.txt`) |
| equivalence with the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass | proved against the RTL (`make equiv-row-eco`) | proved against the patched RTL (`make equiv-row-metal`; the base's netlist fails it, as it must) |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) | 100, 100 | 100, 100 (testbench on the patched RTL) |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles | the same | the same |
| mutants, coverage | 85%/70% caught, 90% lines and branches | pass: 100% of mutants, 99.1% lines, 99.3% branches (sign-off) | pass: 96.7% of mutants, 100% lines and branches (sign-off) | the same RTL | pass: 96.7% of mutants, 100% lines and branches (sign-off, patched RTL) |

Power. The sign-off command counts each SRAM at its Liberty clock-pin
energy, charged on every clock edge whatever `ce_in` is (3.0 mW a macro at
the workload), and the locked limits add 2 mW a macro on top, so that
power and IR drop assume at least the specification's 2 mW per macro.

## Closed and open

Closed:

- RTL of every unit at full size, all 32 SRAMs. Release 1.4 repairs three
  faults of the top and the metal patch (the partition's RTL is
  unchanged): an access raised while an abandoned register access is still
  in the core is now captured, executed and answered once with its own
  data; `s_axis_tready` falls at the assertion of `rst_n`; the metal
  revision sets STATUS.alloc_failed from the allocator's own result, also
  across a register port reset. The testbench and the metal testbench
  patch carry a case for each that fails on the RTL and patch of release
  1.3 (commit 36550b3) and passes now.
- The base holds the mesh credit inputs at the revision's 55%, as the plan
  requires, and meets it: +18.0 ps of setup at SS in sign-off on
  `slink_out_credit`, the base's worst path.
- The partition passes its whole sign-off run (SIGNOFF PASS,
  runs/excerpts/opn_part-signoff-8.txt): 51.7% routed utilization, 2,588
  hold-fix cells, setup +17.8 ps and hold +8.6 ps.
- The 5 ps hold floor at the row, in all three configurations: +7.5 ps
  (base), +7.9 ps (second floorplan) and +7.9 ps (metal) at FF. The two
  link valids take extra hold margin at the partition's routed repair,
  which leaves its tree as built (runs/2026-12-22-release-1.4.rst).
- The top clock tree's targets in flat timing at SS and FF (`make
  check-tree`), with the delay line set again for the new top.
- The second floorplan's revision: 38 of the top's 5,556 cells changed by
  the revision stage's count (0.68%), the AXI4-Stream pins on the north edge
  within 39.624 um of the west end, proved equivalent to the RTL, SIGNOFF
  OPEN on the two 'tool:' items alone.
- The metal revision: built on M1 to M5 and V1 to V4 alone (`masks.txt`),
  10 spare gates and one spare flop rewired, no cell added, removed, moved
  or resized, proved equivalent to the patched RTL, SIGNOFF OPEN on the
  two 'tool:' items alone. The base routes every signal net that lies wholly in the west region on
  M2 to M5, so the nets that the plan taps are below M6.
- Hand-off views of every level and revision, their pin orders in
  `doc/pins/` (written by `make pin-orders` in the release checkout),
  integration notes.
- Own checks of each revision, run by the release's make: scan shift
  through every chain, no unknown control output after reset, SLVT share,
  outline, utilization and channels, flat timing and skew, the clock tree,
  the partition's hold-fix cells, and the revision's pins and blocks.
  Every own check failed on its bad input in the same make (scan, unknowns,
  SLVT, utilization, outline, hold cells, flat timing, skew, parasitics,
  tree, revision pins), and the metal proof failed on the base's netlist.

Open (listed in `signoff/pending` where the sign-off command judges them;
the row is **not signed off**):

- Row parasitics and port buffers, in every revision: the row's north and
  south pins lie on the partition pins, as planned, so the sign-off command
  finds 7,360 nets without parasitics and the same 7,360 ports without a
  top-level buffer. Both stay listed as faults of the command (signoff 1.6d
  reads them as before), with the same run's routing and LVS and the
  partition's own items standing in.
- The top registers' delay line is set by hand for the top of each build:
  the first layout of this release's top read the top's registers 8.6 ps
  earlier at SS than release 1.3's, and the line's last cell was changed
  from SLVT to LVT. Flat timing now reads -4.2 ps at FF, within the 5 ps
  target by 0.8 ps.
- The row's sign-off on the partition's views reads the input classes 7 to
  12 ps worse at FF than flat timing (doc/spec.rst, "Hold repair").
- The metal testbench's sweep of a register port reset over a refused
  ALLOC runs `reg_clk` at six `clk` periods (5.622 ns) instead of 5 ns, so
  that the two clocks keep one phase; the metal run `clear` ends at 17,210
  of its 20,000-cycle limit.
- DRC is judged on a draw of 10 um windows weighted toward dense wiring:
  232 of the row's 1,160 windows in each row configuration's sign-off run.
  Further draws of the release checkout's layouts, run as `make
  drc-draws` runs them (the sign-off command's drc group with `--seed`)
  and counted by its script, found no violation: the partition's seeds 2
  to 33 checked 117 of its 130 windows (13 unchecked, about 177 more draws
  by the script's estimate), and the base row's seeds 2, 3, 4 and 6
  checked 740 of 1,160 windows, 207 of the 280 in the west region,
  channels and east region (about 19 more draws). `make drc-draws` itself,
  which wants every window, was not run to its end.

## Release 1.4

Release 1.4 is the commit that carries this README; its design and flow
are those of commit 25d7f48. Against release 1.3 (commit 36550b3, design
of commit 17d6729):

- The register port, the AXI4-Stream input bridge's ready and the metal
  revision's STATUS.alloc_failed are repaired, with a testbench case for
  each.
- The base holds the mesh credit inputs at 55%.
- The row's west-region signal nets are routed on M2 to M5, the metal plan
  maps the OR on both pins of each AND pair of a spare AO22, and the metal
  revision builds again.
- The partition's routed repair gives the two link valids extra input hold
  margin, and the hold floor is met at the row.
- The top registers' delay line ends in an LVT cell.
- doc/interface.rst and doc/spec.rst are corrected where they differed from
  the design (latencies, the inject stage's order, storage on the loop back
  to a PE, resets, budgets, the first configuration word, start credits).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make -j 4 --output-sync=target check

It runs the function checks of both levels and of the metal revision's
patched copy (lock, design, testbench, coverage and mutants), the
partition's flow from synthesis through global placement with its
floorplan and scan check, equivalence of the placed and stitched partition
netlist with the RTL, and the early constraint check of every level and
revision, side by side. A clean clone of commit 25d7f48 ran it with an
empty HOME in 13 minutes (790 s), beside the release run. Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the link credit loop, the matching pipeline and the register handshake (outside CI) |
| `make synth` | synthesis of both levels |
| `make layout` | both levels of the base to GDS and hand-off views |
| `make eco-row` | the second floorplan's revision from the routed base, with its GDS and views |
| `make metal-row` | the metal revision from the second floorplan's routed row, with its GDS, views and changed masks |
| `make equiv-row-eco`, `make equiv-row-metal` | proofs of the revisions' netlists against the RTL and the patched RTL |
| `make pin-orders` | the pin order files in `doc/pins/` |
| `make check-tree` | the balance and transitions of the row's top clock tree from flat timing at SS and FF (also part of the own checks) |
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
