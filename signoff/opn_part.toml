include = "signoff/opn_part.limits.toml"
design = "designs/opn_part.json"

[files]
synth = "build/opn_part/synth/opn_part.v"
def = "build/opn_part/final/opn_part.def"
gds = "build/opn_part/final/opn_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/opn_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opn_part.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_east_out*", "scan_west_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORT BUDGETS
# The partition's pins on the north and south edges are the row's pins, so
# they take the row's budgets at the revision's levels (mesh links 55%,
# inject inputs 48%). East and west links, the chains and the scan segments
# cross a channel of at most 12 um and take 55% at each end.
[[timing.port]]
name = ["nlink_*", "slink_*", "elink_*", "wlink_*", "cfg_*", "stat_*", "scan_*", "test_mode*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_pct = [0, 48]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw mesh reset is asserted asynchronously and released through the partition's own two-stage synchronizer"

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
