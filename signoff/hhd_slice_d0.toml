include = ["signoff/hhd_slice.limits.toml", "signoff/hhd_slice.sources.toml"]
name = "hhd_slice-d0"
design = "designs/hhd_slice_d0.json"
patience = 2

[files]
synth = "build/hhd_slice_d0/1_synth/synth.v"
def = "build/hhd_slice_d0/final/final.def"
gds = "build/hhd_slice_d0/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hhd_slice_d0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_slice_d0.shift.sdc"]

# PORT BUDGETS
# Neighbouring slices share a period as 40% inside the sender, 20% for the channel and skew,
# and 40% inside the receiver, so 60% of it lies outside this slice on either side.
[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [2, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "each scan chain leaves the slice through a lockup latch, so the next slice's first flop takes the bit half a cycle later"

# POWER
[power]
workload = "test=workload"
# Liberty gives an active counter RAM 3.2 mW and an idle one 2.2 mW on the workload, and the
# candidate RAM 0.14 mW. The specification's power figures are 4 mW active, 1 mW idle and
# 3 mW for the candidate RAM, so each is raised to at least its figure.
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeram_256x128 = 2.86

# GOALS
# D0 closes natively at C0's 909.09 ps, so the bench must carry one header a cycle
# at 1.1 GHz.
[[goal]]
figure = "period_ns"
max = 0.90909

[[goal]]
figure = "bench_throughput_mpps"
min = 1100
