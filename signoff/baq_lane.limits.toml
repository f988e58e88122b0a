kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_coder_width"
min = 4
max = 8

[[goal]]
figure = "lane_tile_cycles"
value = "bench_tile_cycles * bench_coder_width"
max = 16384

[[goal]]
figure = "die_area_um2"
min = 2216700
max = 2216900

[[goal]]
figure = "lane_aspect"
value = "die_width_um / die_height_um"
min = 0.95
max = 1.05
