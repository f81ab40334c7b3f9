# Incarnadine-BRB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top-level logic's estimate of 10,000

[timing]
max_delay_ns = 1.0                 # register-port crossings and asynchronous resets: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # core clock, 1.0 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # the top's share of 2.5%; each partition has 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_pixels_per_cycle"  # output pixels per core clock in the sustained workload
min = 1.15

[[goal]]
figure = "die_area_um2"            # 2:1 die set at RTL freeze around the partitions at 52%, channels of at most 12 um
max = 188155

[[goal]]
figure = "power_mw"                # the unit on the sustained workload at TT and 1.0 GHz: 90% of release 1.4's 260.8 mW
max = 234.7
