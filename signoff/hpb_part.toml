# ------------------------------------------------------------------
# hpb_part.toml
# Sign-off configuration of the partition
# ------------------------------------------------------------------

include = "signoff/hpb_part.limits.toml"
design  = "designs/hpb_part.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Only in the top's RTL, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/hpb_part/1_synth.v"
odb   = "build/hpb_part/6_final.odb"
gds   = "build/hpb_part/6_final.gds"

# ---------------------------------------------------------------- decks
# The kit's antenna deck, run as installed, on the final GDS
[decks]
own = ["$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/hpb_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/hpb_part.sdc"]

# ---------------------------------------------------------------- ports
# The top keeps 60% of the clk_core period outside every partition pin
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- power
# Clock network at test=workload, typical, release 1.2 (1.1: 9.42 mW)
[[goal]]
figure = "clock_power_mw"
max    = 6.0
