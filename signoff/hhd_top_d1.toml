include = ["signoff/hhd_top.limits.toml", "signoff/hhd_top.sources.toml"]
name = "hhd_top-d1"
design = "designs/hhd_top_d1.json"
patience = 3

# aclk is divided from clk's source, and its rising edges fall on every other rising edge
# of clk, so transfers between them are timed as synchronous paths.
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/hhd_top_d1/1_synth/synth.v"
def = "build/hhd_top_d1/final/final.def"
gds = "build/hhd_top_d1/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hhd_top_d0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_top_d0.shift.sdc"]

# PORT BUDGETS
# The specification's budgets for headers, records and AXI come from the limits. Reset and
# scan ports take the header's share, since they enter at the west end beside it.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "hhd_slice"
lef = "build/hhd_slice_d0/views/hhd_slice.lef"
gds = "build/hhd_slice_d0/final/final.gds"
lib = { slow = "build/hhd_slice_d0/views/hhd_slice_SS.lib", typical = "build/hhd_slice_d0/views/hhd_slice_TT.lib", fast = "build/hhd_slice_d0/views/hhd_slice_FF.lib" }
report = "build/signoff/hhd_slice-d0/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_slice_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement"

# AXI4-LITE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored as the interface specifies"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "each scan chain crosses into and out of the slices and between the ends through lockup latches, so the next flop takes the bit half a cycle later"

# POWER
[power]
workload = "test=workload"

# METAL-ONLY CHANGE
# D1 is wired from D0's spare cells and tie pairs on D0's final top, so its cells,
# their places, the ports and pins, the outline, the clock trees and every M1
# shape must stay as they were.
[frozen]
start = "build/hhd_top_d0/trim/final/final.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M1"]
# The check counts every V1 via of a net as M1. The nets that the ECO rewires
# need new V1 vias on the pins that they reach, whose M1 pads lie inside the
# pins, so the mask comparison of the two layouts (make checks-d1) holds M1 for
# them in place of this check.
except = [
  "_04063_",
  "_04064_",
  "_04065_",
  "_04066_",
  "_04067_",
  "_04070_",
  "_04071_",
  "_05494_",
  "_05495_",
  "_05496_",
  "_05497_",
  "_09783_",
  "_18143_",
  "_19018_",
  "_19623_",
  "eco_owed_below_15",
  "eco_owed_ones_01",
  "eco_owed_ones_23",
  "eco_seed2_clear_lower",
  "eco_seed2_clear_upper",
  "eco_seed2_hit",
  "eco_seed2_miss",
  "eco_seed2_not_clear",
  "eco_seed2_pair_21",
  "eco_seed2_pair_54",
  "eco_seed2_pair_76",
  "eco_seed2_pair_98",
  "eco_seed2_read_error",
  "eco_seed2_write_error",
  "spare_2_low",
  "spare_3_low",
  "spare_6_low",
]
reason = "D1 changes metal above M1 alone, so that D0's base and M1 masks serve it"

# GOALS
# D1 keeps D0's 909.09 ps, and the bench must carry one header a cycle at 1.1 GHz.
[[goal]]
figure = "period_ns"
max = 0.90909

[[goal]]
figure = "bench_throughput_mpps"
min = 1100
