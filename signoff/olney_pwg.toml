# Olney-PWG base revision
include = "signoff/olney_pwg.limits.toml"
design = "design.json"

# build folder of the layout under judgement
[vars]
build = "build/olney_pwg"

[files]
synth = "$build/synth/olney_pwg.v"
def = "$build/final/olney_pwg.def"
gds = "$build/final/olney_pwg.gds"

[[mode]]
name = "func"
sdc = ["constraints/olney_pwg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olney_pwg_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
