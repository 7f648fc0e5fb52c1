# ------------------------------------------------------------------
# hpb_part_eco.toml
# Sign-off configuration of the partition's antenna repair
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
odb   = "build/hpb_part_eco/6_final.odb"
gds   = "build/hpb_part_eco/6_final.gds"

# ---------------------------------------------------------------- repair
# Four nets are routed again on the release database. Cells, fill, pins,
# outline, netlist and clock tree stay as released, and so does the
# supply grid on the top metals.
[frozen]
start  = "build/hpb_part/6_final.odb"
keep   = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]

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

# ---------------------------------------------------------------- repair targets
# Exactly the four nets are routed again. Their antenna margin, 10% below
# every ratio that check_antennas requires, is the own check
# antenna-margin, since no sign-off figure gives the ratios.
[[goal]]
figure = "nets_rerouted"
min    = 4
max    = 4
