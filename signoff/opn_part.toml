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
