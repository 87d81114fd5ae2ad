kind = "block"
kit = "asap7"
cells = 33200

[timing]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0832
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_throughput_mpps"
min = 960

[[goal]]
figure = "die_area_um2"
max = 156000
