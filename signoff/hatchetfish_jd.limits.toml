kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the specification's estimate, corrected at RTL freeze to
# 90,000 cells at four lanes, the smallest lane count of the matrix engine
cells = 180000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a clock-domain crossing: one core clock period
max_delay_ns = 7.30

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.22]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 3.29]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "done_irq"
modes = ["func"]
output_ns = [0.0, 8.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

# lane count: three to six accepted
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

# throughput: both passes of one field within 12,000 + 48,000 / lanes cycles
[[goal]]
figure = "field_cycles_over_bound"
value = "bench_field_cycles - (12000 + 48000 / bench_lanes)"
max = 0

# outline, fixed at RTL freeze: 53% utilization counting SRAM halos on the
# routed design, die 4,339.20 x 1,084.86 um
[[goal]]
figure = "die_area_um2"
min = 4700000
max = 4710000

# four to one, long edges north and south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.99
max = 4.01
