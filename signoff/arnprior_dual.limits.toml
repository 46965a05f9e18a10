kind = "block"
kit = "ihp-sg13g2"
cells = 212000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.5104
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "tdm_data"
modes = ["func"]
input_ns = [0.0, 110.0]
against = "pin"

[[timing.port]]
name = "tdm_fsync"
modes = ["func"]
input_ns = [0.0, 110.0]
against = "pin"

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

[[goal]]
figure = "bench_report_latency_cycles"
max = 15360

[[goal]]
figure = "die_area_um2"
max = 8526400

[[goal]]
figure = "die_area_um2"
max = 7000000
