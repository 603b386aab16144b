include = "signoff/opn_row.limits.toml"
design = "designs/opn_row.json"

[files]
synth = "build/opn_row/synth/opn_row.v"
def = "build/opn_row/final/opn_row.def"
gds = "build/opn_row/final/opn_row.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/opn_row.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opn_row.sdc"]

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
