# ------------------------------------------------------------------
# hpb_part_125.toml
# Sign-off configuration of the partition, 125 MHz grade (clk_core 8.00 ns),
# on the same layout as the 118 MHz grade
# ------------------------------------------------------------------

include = ["signoff/hpb_part.limits.toml", "signoff/hpb_part.common.toml"]

# ---------------------------------------------------------------- modes
# One SDC serves both grades; CORE_PERIOD gives this grade's clk_core period
[[mode]]
name = "func"
sdc  = ["flow/constraints/hpb_part.sdc"]
vars = { CORE_PERIOD = "8.00" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hpb_part.sdc"]
vars = { CORE_PERIOD = "8.00" }

# ---------------------------------------------------------------- grade
[[goal]]
figure = "period_ns"
max    = 8.00

# ---------------------------------------------------------------- power
# The workload runs clk_core at this grade's period
[power]
workload = "test=workload +period_ns=8.00"
