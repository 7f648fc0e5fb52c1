# ------------------------------------------------------------------
# hpb_part.limits.toml
# Specification limits for the partition
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of one partition is 15,000 cells; the ceiling is twice that
cells = 30000

[limits]
# Static IR drop of 3% per rail, shared between the top and the partitions
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------- outline
# Outline fixed at RTL freeze: 823.68 x 1,512.00 um
[[goal]]
figure = "die_area_um2"
min    = 1245300
max    = 1245500
