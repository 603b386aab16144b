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

**Status:** release 1.3. The partition `opn_part` is signed off (SIGNOFF
PASS). The row `opn_row` is not: the base is OPEN on the two items that the
sign-off command cannot judge at a row whose pins lie on its partitions'
pins and on the project's 5 ps hold floor (+3.9 ps). The second floorplan's
revision was built, but its sign-off run had not finished when this release
landed. The metal revision did not build
in this release: its plan stops on a tapped net that the base routes over
M5. See "Closed and open" below.

## Targets and results

Figures come from a clean checkout of commit 17d6729 beside the locked
limits, built and signed off with `make -k -j 3 signoff` from 16:20 (the partition's
and the base's sign-off runs had finished when this release landed, the
second floorplan's had not; make had not ended, and will end non-zero
because the metal revision stops), its
sign-off runs with `--record` (runs/signoff.csv; excerpts
runs/excerpts/opn_part-signoff-7.txt and opn_row-signoff-7.txt) and its own
checks, which were run by hand in the
same checkout (`make -k own-checks own-checks-eco own-checks-bad
report-revision-budgets pin-orders`) because `make signoff` holds them
behind the metal revision. "Sign-off" is the `signoff` command's run; "flat"
is the project's flat timing of the routed row with every partition's
parasitics. Records: runs/2026-12-21-outline-52.rst and
runs/2026-12-21-top-clock-tree.rst.

| target | specification | `opn_part` | `opn_row` base | second floorplan | metal revision |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 937 ps, slack >= 0; project floor 5 ps | +17.8 ps (sign-off) | +48.6 ps on the partition views (sign-off); flat +55.1 ps | sign-off run not finished in this release | not built |
| hold at SS and FF | slack >= 0; project floor 5 ps | +8.6 ps at FF (sign-off) | **+3.9 ps** at FF on the south link valids into partition 5 (sign-off, floor missed); flat +7.2 ps at FF | sign-off run not finished | not built |
| register port clock, scan shift | 5 ns, 10 ns | met (sign-off) | met (sign-off); flat shift hold +33.5 ps at SS | not finished | not built |
| port budgets | base: links 45%, PE ports and AXI4-Stream 40%, register port 35%; revision: links 55%, inject inputs 48% | partition times 55% and 48% (sdc passes) | base budgets (sdc passes) | revision's budgets, locked and held by the sdc check | not built |
| top clock tree | partition pins within 5 ps; top registers within 5 ps of the partitions' registers; transitions at most 60 ps at SS, partition pins within 10 ps; stable within 2 ps | n/a | pins within 1.9 ps at SS and 1.4 ps at FF; top registers +1.5 and -2.3 ps; worst transition 55.1 ps, partition pins 40.1 to 41.5 ps; a rebuild with the port buffers moved the pins 0.1 ps and the top registers 1.0 ps (`make check-tree`, flat) | the base's tree | not built |
| partition hold-fix cells | at most 3,500 | 2,584, against 3,123 in release 1.2 (`make check-hold-cells`) | n/a | n/a | n/a |
| outline | 12:1 strip; die at most 13,000 and 116,400 um2 (goals) | 129.60 x 96.66 um, 12,527 um2 | 1,159.92 x 96.66 um, 12.00:1, 112,118 um2 | the base's | not built |
| partition utilization | 52% (+-2 points) | 51.7% (`make check-outline`) | n/a | n/a | n/a |
| channels | at most 12 um | n/a | 10.368 um | the base's | not built |
| SLVT share | at most 35% | 11.9% | 1.7% of its own cells, 11.6% of the row | not read | not built |
| skew across the block | at most 100 ps | in the row's figure | 54.3 ps at SS, 35.8 ps at FF over every register and SRAM clock pin (flat) | not read | not built |
| static IR drop | 1% per level | pass (sign-off, estimate: typical-only SRAM model) | pass (sign-off, estimate) | not finished | not built |
| power (sign-off, TT, sustained workload) | none | 23.08 mW: logic 3.05 mW, SRAMs 20.03 mW | 185.74 mW: the top's logic 1.10 mW and eight partitions at 23.08 mW, so 25.5 mW of logic and 160.2 mW of SRAMs | not finished | not built |
| DRC, LVS | clean | pass (sign-off draw) | pass (sign-off draw of 240 windows) | not finished | not built |
| cells | about 205,000 placed; 24,000 and 12,500 (estimates) | 14,334 synthesized; 20,809 placed (`make check-vt`); cell area 3,572.4 um2 (3,628.8 in release 1.2) | 3,562 synthesized; 5,590 placed of its own (5,382 in release 1.2), cell area 865.8 um2; the row places 172,062, 84% of the estimate of 205,000 | 46 of 5,590 top cells changed, 0.82% (the revision stage's count) | not built |
| revision's own targets | AXI4-Stream pins on the north edge within 60 um of the west end; at most 3% of cells changed; metal only | n/a | west edge | 0.82% of the top's cells changed (stage count); AXI4-Stream pins on the north edge, east-most edge at 39.624 um (`make check-revision`) | **not built**: the plan stops on a tapped net routed over M5 |
| equivalence with the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass | not run in this release | not built |
| link rate, match rate | 100% | 100, 100 (testbench) | 100, 100 (testbench) | the same RTL | not built |
| pair latency | at most 5 cycles from leaving the router | 3 cycles (RTL assertion and testbench) | inject pin to eject valid 6 cycles | the same | not built |
| mutants, coverage | 85%/70% caught, 90% lines and branches | pass (sign-off) | pass (sign-off) | the same RTL | not built |

Power. The sign-off command counts each SRAM at its Liberty clock-pin
energy, charged on every clock edge whatever `ce_in` is (3.0 mW a macro at
the workload), and the locked limits add 2 mW a macro on top, so that
power and IR drop assume at least the specification's 2 mW per macro.

## Closed and open

Closed:

- RTL of every unit at full size, all 32 SRAMs (frozen at commit 1fccbfc,
  changed at commit 88e46bc); the testbench, the Murphi models and the
  metal revision's patch as in release 1.2.
- The partition passes its whole sign-off run (SIGNOFF PASS,
  runs/excerpts/opn_part-signoff-7.txt) on the new outline: 51.7% routed
  utilization, 2,584 hold-fix cells, setup +17.8 ps and hold +8.6 ps
  (runs/2026-12-21-outline-52.rst).
- The top clock tree balanced by construction over the partitions' centre
  pins, every target of the tree met in flat timing at SS and FF, and the
  tree unmoved by the west-edge port buffers (runs/2026-12-21-top-clock-tree.rst).
- West-edge port buffers: the row's port_buffers item lists the 7,360 north
  and south ports alone (design review R21 closed). Every spare tie-high
  cell of both levels drives a net of its own.
- The base's setup in sign-off is +48.6 ps (+11.2 ps in release 1.2).
- Hand-off views of the partition, the base and the second floorplan's
  revision, their pin orders in `doc/pins/` (written by `make pin-orders`'
  script from the release checkout's DEFs; the partition's clock pin is
  listed as inside the die, and the metal revision's file is still release
  1.2's), integration notes.
- Own checks of the base, run in the release checkout: scan shift through
  every chain, no unknown control output after reset, SLVT share, outline,
  utilization and channels, flat timing and skew, the clock tree and the
  partition's hold-fix cells pass. Of the second floorplan's revision, scan
  shift, unknowns after reset and the moved AXI4-Stream pins pass; its flat
  timing and tree checks had not finished when this release landed. The
  scan, unknowns and SLVT checks failed on their bad inputs. The
  utilization check's bad input of commit 17d6729 (the partition DEF
  without its hold cells) read 50.2%, inside the band, and passed; the
  landing commit gives that check a DEF without its SRAM macros (29.2%),
  which fails when run by hand. The remaining bad inputs (outline, hold
  cells, flat timing, skew, parasitics, tree, revision) had not run again
  on these layouts when this release landed.

Open (listed in `signoff/pending` where the sign-off command judges them;
the row is **not signed off**):

- Row parasitics and port buffers, in every revision: the row's north and
  south pins lie on the partition pins, as planned, so the sign-off command
  finds 7,360 nets without parasitics and the same 7,360 ports without a
  top-level buffer. Both stay listed as faults of the command (signoff 1.6d
  reads them as before), with the same run's routing and LVS and the
  partition's own items standing in.
- The 5 ps hold floor at the row: +3.9 ps at FF on the south link valids
  into partition 5 at the base. The row's sign-off on the partition's views
  reads the row's input classes 8 to 13 ps worse at FF than flat timing
  (against 17 ps in release 1.2), and each rebuild of the partition with new
  input margins moved its own clock tree by 14 to 20 ps, which the top
  registers' delay line then had to follow. Three attempts are recorded in
  runs/2026-12-21-top-clock-tree.rst.
- The second floorplan's revision was built (46 of the top's 5,590 cells
  changed by the revision stage's count, the AXI4-Stream pins on the north
  edge within 60 um of the west end), but its sign-off run, its flat
  timing and its proof had not finished when this release landed.
- The metal revision: its plan stops, because the net that it taps for
  `reg_we` (the port buffer's output) takes a 0.1 um jog on M6 in this
  base's routing, and the metal stage reroutes every tapped net on M2 to
  M5, which would change a frozen mask. It was not built or signed off in
  this release. Keeping the register port's logic below M6 in the base, or
  keeping a tapped net's upper wires in the stage, would remove the cause;
  neither was tried.
- The top registers' delay line is set by hand for the partition's tree of
  this build.
- DRC is judged on a draw of 10 um windows weighted toward dense wiring.
  On these layouts only the sign-off draws ran; no further `make
  drc-draws` draw ran in this release.


## Release 1.3

Release 1.3 is the commit that carries this README. Against release 1.2
(commit da2f73e, design of commit 4ae5e6e, which still builds):

- The partition's outline is sized again for 52% from the growth measured
  on release 1.2 (1.21): 129.600 x 96.660 um, and the row 1,159.920 x
  96.660 um.
- The partition's clock pin is at its centre on M5, with an opening in its
  M5 routing and abstract, and the top's clock tree is balanced by
  construction over the eight centre pins, with cells in the channels and
  regions alone, a rule of double spacing on M6 and M7, and the top's
  registers tapped at the leaf level. `make check-tree` checks its balance
  and transitions from flat timing.
- Every switching west-edge port of the row has a top-level buffer, and
  every spare tie-high cell drives a net of its own; the metal plan taps
  those nets and reads a tapped port behind its buffer.
- The partition's input hold margins are set from flat timing of the new
  row.
- The design review's findings R24 to R27 in doc/design_review.rst.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make -j 4 --output-sync=target check

It runs the function checks of both levels and of the metal revision's
patched copy (lock, design, testbench, coverage and mutants), the
partition's flow from synthesis through global placement with its
floorplan and scan check, equivalence of the placed and stitched partition
netlist with the RTL, and the early constraint check of every level and
revision, side by side. A clean clone of commit 17d6729 ran it with an
empty HOME in 23 minutes (1,408 s), beside the release run. Other targets:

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
