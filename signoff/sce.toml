# Sign-off of the frozen design
include = ["signoff/sce.limits.toml", "signoff/sce.sources.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/11_final.odb"
gds = "build/flow/results/11_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan off"
