# ------------------------------------------------------------------
# hpb_top_eco.toml
# Sign-off of the ECO top, 118 MHz grade (clk_core 8.47 ns)
# ------------------------------------------------------------------

include = ["signoff/hpb_top.limits.toml", "signoff/hpb_top.common.toml", "signoff/hpb_top_eco.design.toml"]

# ---------------------------------------------------------------- partition
# The hardened partition, by the views of its own flow, signed off by its
# 118 MHz configuration
[[macro]]
name = "hpb_part"
lef  = "build/hpb_part/views/hpb_part.lef"
lib  = { slow = "build/hpb_part/views/hpb_part_slow.lib", typical = "build/hpb_part/views/hpb_part_typ.lib", fast = "build/hpb_part/views/hpb_part_fast.lib" }
gds  = "build/hpb_part/6_final.gds"
report = "build/signoff/hpb_part.*/report.json"

# ---------------------------------------------------------------- modes
# One SDC serves both grades; CORE_PERIOD gives this grade's clk_core period
[[mode]]
name = "func"
sdc  = ["flow/constraints/hpb_top.sdc"]
vars = { CORE_PERIOD = "8.47" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hpb_top.sdc"]
vars = { CORE_PERIOD = "8.47" }

# ---------------------------------------------------------------- power
# Block and top clock network at test=workload, typical, release 1.2
# (1.1: 149.45 mW and 21.77 mW)
[[goal]]
figure = "power_mw"
max    = 128.0

[[goal]]
figure = "clock_power_mw"
max    = 12.0
