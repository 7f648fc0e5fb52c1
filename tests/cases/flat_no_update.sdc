# ------------------------------------------------------------------
# flat_no_update.sdc
# No timing update between the flat parasitic reads
# ------------------------------------------------------------------

# Read in place of scripts/time_once.sdc, so that the flat loader's second
# read of each partition's parasitics is merged into the first.
