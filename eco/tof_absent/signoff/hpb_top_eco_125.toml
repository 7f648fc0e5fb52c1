# ------------------------------------------------------------------
# hpb_top_eco_125.toml
# Sign-off of the ECO top, 125 MHz grade (clk_core 8.00 ns)
# ------------------------------------------------------------------

include = ["signoff/hpb_top.limits.toml", "signoff/hpb_top.common.toml", "signoff/hpb_top_eco.design.toml"]

# ---------------------------------------------------------------- partition
# The hardened partition, by the views of its own flow, signed off by its
# 125 MHz configuration
[[macro]]
name = "hpb_part"
lef  = "build/hpb_part/views/hpb_part.lef"
lib  = { slow = "build/hpb_part/views/hpb_part_slow.lib", typical = "build/hpb_part/views/hpb_part_typ.lib", fast = "build/hpb_part/views/hpb_part_fast.lib" }
gds  = "build/hpb_part/6_final.gds"
report = "build/signoff/hpb_part_125.*/report.json"

# ---------------------------------------------------------------- modes
# One SDC serves both grades; CORE_PERIOD gives this grade's clk_core period
[[mode]]
name = "func"
sdc  = ["flow/constraints/hpb_top.sdc"]
vars = { CORE_PERIOD = "8.00" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hpb_top.sdc"]
vars = { CORE_PERIOD = "8.00" }

# ---------------------------------------------------------------- grade
[[goal]]
figure = "period_ns"
max    = 8.00

# ---------------------------------------------------------------- power
# The workload runs clk_core at this grade's period
[power]
workload = "test=workload +period_ns=8.00"
