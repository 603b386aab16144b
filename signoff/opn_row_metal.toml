include = ["signoff/opn_row_eco.limits.toml", "signoff/opn_row.limits.toml"]
design = "designs/opn_row_metal.json"

# The second floorplan's routed row, or a snapshot of it (-D metal_base=FOLDER).
[vars]
metal_base = "build/opn_row_eco/final"

[files]
synth = "build/opn_row_metal/synth/opn_row.v"
def = "build/opn_row_metal/final/opn_row.def"
gds = "build/opn_row_metal/final/opn_row.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/opn_row.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/opn_row.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "opn_part"
lef = "build/opn_part/views/opn_part.lef"
gds = "build/opn_part/final/opn_part.gds"
lib = { slow = "build/opn_part/views/opn_part_ss.lib", typical = "build/opn_part/views/opn_part_tt.lib", fast = "build/opn_part/views/opn_part_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "tokens carry their own boundaries, so tlast has no meaning on input; no register has writable bits above 15"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "m_axis_tkeep[4]", "m_axis_tkeep[5]", "m_axis_tkeep[6]", "m_axis_tkeep[7]"]
reason = "every output beat carries a token in its low lane, so the low lane's keep bits are always set"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_front.u_core_reset_sync.stage_q", "u_reg_front.u_core_reset_sync.sync_q", "u_reset_sync.stage_q", "u_reset_sync.sync_q"]
modes = ["func"]
reason = "the raw core reset is released through a two-stage synchronizer in each domain that sees it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_core.u_front_reset_sync.stage_q", "u_reg_core.u_front_reset_sync.sync_q", "u_reg_front.u_reset_sync.stage_q", "u_reg_front.u_reset_sync.sync_q"]
modes = ["func"]
reason = "the register port reset is released through a two-stage synchronizer in each domain that sees it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_part[*].u_part.rst_n"]
modes = ["func"]
reason = "each partition releases the raw reset through its own synchronizer, whose crossing is checked at the partition's level"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_q", "u_reg_front.req_q"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_we_q", "u_reg_front.hold_wdata_q", "u_reg_front.hold_addr_q"]
to = ["u_reg_core.cmd_we_q", "u_reg_core.cmd_wdata_q", "u_reg_core.cmd_addr_q"]
reason = "the command is held while the request level is high and is taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata_q"]
to = ["u_reg_front.rdata_q"]
reason = "the core's read data is held while its acknowledge level is high and is taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["row_id"]
reason = "row_id is a strap that is constant while the chip runs"

# FROZEN BASE
# A metal-only change: every cell and fill in its place, the clock tree,
# the outline, ports and pins as in the second floorplan's revision, and
# no wire or via from V5 up, nor on the contact layer.
[frozen]
start = "$metal_base/opn_row.def"
keep = ["base_layers", "clock_tree", "outline", "ports", "pins", "pin_order"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the register port change is wired on spare cells that the base carries, routed on M1 to M5"

# DISTURBANCE
# Nothing is added, resized, moved or removed. The netlist comparison
# lists a cell only once it has a connection, so each spare tie-high cell
# drives a net of its own from the base on, and the change taps that net.
# base_layers judges cells, places and fill.
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 0

[[goal]]
figure = "metal_nets_rerouted"
value = "nets_rerouted"

# TIMING FLOOR
# Every sign-off slack keeps 5 ps of setup and of hold.
[[goal]]
figure = "setup_floor_ns"
value = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_floor_ns"
value = "hold_slack_ns"
min = 0.005
