include = "signoff/hondara_mtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hondara_mtx.synth.v"
def = "build/flow/final/hondara_mtx.def"
gds = "build/flow/final/hondara_mtx.gds"

[[mode]]
name = "func"
sdc = ["constraints/hondara_mtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hondara_mtx.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
