include = "signoff/natron_tl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/natron_tl/synth/natron_tl.v"
def = "build/natron_tl/final/natron_tl.def"
gds = "build/natron_tl/final/natron_tl.gds"

[[mode]]
name = "func"
sdc = ["constraints/natron_tl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/natron_tl.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports carry a budget in func too, so that every port is constrained in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
