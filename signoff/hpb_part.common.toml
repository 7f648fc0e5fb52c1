# ------------------------------------------------------------------
# hpb_part.common.toml
# Sign-off settings of the partition shared by both clk_core grades
# ------------------------------------------------------------------

design  = "designs/hpb_part.json"

# ---------------------------------------------------------------- data-net transition
# The SDC holds every net to an eighth of the functional period, at most
# 1.0 ns (specification, section on electrical limits)
[timing]
max_slew_ns = 1.0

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
