# bbr_band: one hardened band partition, instantiated four times in bbr_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 996
