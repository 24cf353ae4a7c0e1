# Monocacy-ACQ cell-search correlator: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.696

# Functional mode: core 115 MHz, control 57.5 MHz, sample 7.68 MHz; setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 130.208
uncertainty_ns = [0.05, 3.906]

# Scan shift at 20 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets, functional mode
[[timing.port]]
name = ["bb_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["core_clk", "ctrl_clk", "smp_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained pass: 2,400 timing offsets of 176 samples, one sample a cycle
[[goal]]
figure = "bench_pass_cycles"
max = 422400

# Outline at RTL freeze: 52% utilization of standard cells and macros, 4:1
[[goal]]
figure = "die_area_um2"
max = 5650000
