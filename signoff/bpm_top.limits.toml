kind = "block"
kit = "ihp-sg13g2"
cells = 194000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 6.4

[[timing.clock]]
name = "out_clk*"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = "core_clk*"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "adca_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "adcb_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk*"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adca_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "adcb_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-1.0, 5.8]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-1.0, 5.8]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [45.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_frame"
modes = ["func"]
input_ns = [45.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [40.0, 40.0]
against = "pin"

[routing]
top_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_bunch_cycles"
max = 12.5

# Frozen outline: a 3006 um square die, 66% core utilization of the routed area inside the pad ring
[[goal]]
figure = "die_area_um2"
max = 9040000
