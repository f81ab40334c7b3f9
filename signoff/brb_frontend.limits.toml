# Incarnadine-BRB front-end partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                      # twice the front end's estimate of 20,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # core clock, 1.0 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0                  # the partition's share of 2.5%; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 0.5 }

[[goal]]
figure = "die_area_um2"            # outline set at RTL freeze: 52% starting utilization with macros at their outlines
max = 8176

[[goal]]
figure = "power_mw"                # the front end on the sustained workload at TT and 1.0 GHz: its share of the unit's 234.7 mW
max = 30.0
