# ------------------------------------------------------------------
# hpb_part.toml
# Sign-off configuration of the partition, 118 MHz grade (clk_core 8.47 ns)
# ------------------------------------------------------------------

include = ["signoff/hpb_part.limits.toml", "signoff/hpb_part.common.toml"]

# ---------------------------------------------------------------- modes
# One SDC serves both grades; CORE_PERIOD gives this grade's clk_core period
[[mode]]
name = "func"
sdc  = ["flow/constraints/hpb_part.sdc"]
vars = { CORE_PERIOD = "8.47" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hpb_part.sdc"]
vars = { CORE_PERIOD = "8.47" }

# ---------------------------------------------------------------- power
# Clock network at test=workload, typical, release 1.2 (1.1: 9.42 mW)
[[goal]]
figure = "clock_power_mw"
max    = 6.0
