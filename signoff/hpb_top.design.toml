# ------------------------------------------------------------------
# hpb_top.design.toml
# Design and layout of the top
# ------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/hpb_top/1_synth.v"
odb   = "build/hpb_top/6_final.odb"
gds   = "build/hpb_top/6_final.gds"

# ---------------------------------------------------------------- extra benches
# Frame ends written into all four queues beside a full queue, with the
# entry clock gates of the queues and the partitions checked where the
# design keeps its hierarchy
[[extra_bench]]
top      = "gating_tb"
files    = ["tb/gating_tb.sv", "tb/gating_check.sv"]
plusargs = ["+test=full_queue +seed=1", "+test=near_full +seed=2"]

# Readout resets with the record under way ending 17 and 18 beats after the
# first beat not taken, dropped tiles followed by a dropped trailer, and 256
# drops ahead of one trailer
[[extra_bench]]
top      = "readout_reset_tb"
files    = ["tb/readout_reset_tb.sv"]
plusargs = ["+test=slice_17", "+test=slice_18", "+test=dropped_trailer", "+test=saturation"]
