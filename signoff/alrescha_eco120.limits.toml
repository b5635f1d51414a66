# Alrescha-HDR limits of the specification, 120 MHz timing ECO
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode: pixel clock 120 MHz after the timing ECO, register clock 24 MHz
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 41.666
uncertainty_ns = [0.05, 1.25]

# scan shift mode: every clock pin carries the 25 MHz shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# pixel input, west edge
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 10

# HDR output, east edge
[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

# register port, south edge, against its own clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 10

# one pixel per cycle, sustained
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# outline: 1.6 to 1, long side east-west, at 53% starting utilization of the frozen netlist (die about 2044 x 1278 um)
[[goal]]
figure = "die_area_um2"
min = 2580000
max = 2640000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# ECO rounds together, the 115 MHz rounds included: at most 4% of the base's functional standard cells added,
# resized or moved.
# placed_cells counts standard cells without fill and decap; the 520 spare and spare tie cells of the plan
# (40 clusters of 10 spares and 3 tie cells) are taken out of the start's count as well. A spare or decap cell that
# a round adds, resizes or moves counts as touched.
[[goal]]
figure = "eco_touched_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed - 520)"
max = 4

# power of sustained video: the bench's video frames, without the table load before them
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# revision B at 120 MHz: the base's budget on the same window
[[goal]]
figure = "power_mw"
max = 40.0
