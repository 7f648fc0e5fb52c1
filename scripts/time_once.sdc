# ------------------------------------------------------------------
# time_once.sdc
# Timing update inside a flat load
# ------------------------------------------------------------------

# flat_timing.tcl reads every parasitics file again after the constraints.
# OpenSTA merges a file read with -path INSTANCE into the nets that it
# already holds unless the design was timed in between, so each partition
# wire would count twice. The project's SDC times the design through
# at_mean_arrival and the hand-off SDC does not, so this file is read
# after the hand-off SDC to time it once.
# flat_timing.tcl sets three threads before it reads the constraints, so
# a caller that runs sessions side by side names its own count.
if {[info exists ::env(FLAT_THREADS)]} {
    sta::set_thread_count $::env(FLAT_THREADS)
}
sta::worst_slack_cmd max
