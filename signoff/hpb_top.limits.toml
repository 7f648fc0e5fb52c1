# ------------------------------------------------------------------
# hpb_top.limits.toml
# Specification limits for the top level
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# The top's own logic was estimated at 17,000 cells; the ceiling is twice that
cells = 34000

[limits]
# Static IR drop of 3% per rail, shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_rd"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_rd"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["ev0_*", "ev1_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["ro_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Tester budget for ports that toggle in scan shift: a quarter of the cycle
[[timing.port]]
name       = ["ev0_*", "ev1_*", "ro_*"]
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- goals
# Sustained throughput on the clinical-spread workload
[[goal]]
figure = "bench_events_per_cycle"
min    = 1.8

# ---------------------------------------------------------------- outline
# Outline fixed at RTL freeze: 2,097.36 x 3,073.50 um
[[goal]]
figure = "die_area_um2"
min    = 6446000
max    = 6446500
