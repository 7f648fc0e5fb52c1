# ------------------------------------------------------------------
# hpb_top_eco.design.toml
# Patched design and ECO layout of the release 1.4 top
# ------------------------------------------------------------------

# The patch set of eco/tof_absent applied to a copy of the frozen design
design = "build/eco/tof_absent/design.json"

# ---------------------------------------------------------------- layout
# The patched RTL resynthesised by the release's synthesis script, and the
# ECO's final database
[files]
synth = "build/hpb_top_eco/1_synth.v"
odb   = "build/hpb_top_eco/6_final.odb"
gds   = "build/hpb_top_eco/6_final.gds"

# ---------------------------------------------------------------- extra benches
# The patched copy of the bench, whose reference takes -4096 as 0.
# Frame ends written into all four queues beside a full queue, with the
# entry clock gates of the queues and the partitions checked where the
# design keeps its hierarchy
[[extra_bench]]
top      = "gating_tb"
files    = ["build/eco/tof_absent/tb/gating_tb.sv", "build/eco/tof_absent/tb/gating_check.sv"]
plusargs = ["+test=full_queue +seed=1", "+test=near_full +seed=2"]

# ---------------------------------------------------------------- frozen
# Release 1.3's routed top before fill
[frozen]
start  = "build/hpb_top/5_7_margin.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.4 changes the function by an ECO on the routed top of release 1.3"

# ---------------------------------------------------------------- size of the change
# The netlist step adds 40 cells and sweeps none, and changes the pins of
# 92 nets; the allowances are derived in the specification, section 15.3.
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
