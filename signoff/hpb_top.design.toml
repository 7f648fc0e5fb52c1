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
