include = "signoff/hhd_slice.limits.toml"
design = "designs/hhd_slice.json"
patience = 2

[files]
synth = "build/hhd_slice/1_synth/synth.v"
def = "build/hhd_slice/final/final.def"
gds = "build/hhd_slice/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hhd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# POWER
[power]
workload = "test=workload"
