# ------------------------------------------------------------------
# hpb_top.common.toml
# Top-level sign-off settings shared by every configuration
# ------------------------------------------------------------------

# ---------------------------------------------------------------- data-net transition
# The SDC holds every net to an eighth of the functional period, at most
# 1.0 ns (specification, section on electrical limits)
[timing]
max_slew_ns = 1.0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- decks
# The kit's antenna deck, run as installed, on the final GDS
[decks]
own = ["$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- crossings
# In scan shift test_mode bypasses both reset synchronizers, so each reset
# pin drives its domain's reset pins directly while the tester holds it.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_rd_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and the tester holds both resets"

# Each reset enters the other domain only as a flush flag
[[crossing]]
scheme = "synchroniser"
from   = ["rst_rd_n"]
to     = ["u_read_flag_core.stage1"]
reason = "rst_rd_n is taken into clk_core as the readout flush flag through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_core_flag_read.stage1"]
reason = "rst_core_n is taken into clk_rd as the readout flush flag through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rd_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released by the reset synchronizer of its own domain"

# Readout FIFO
# Synthesis merges the top bit of the read pointer's Gray code with the
# equal top bit of its binary count, so that flop carries read_gray[4].
[[crossing]]
scheme = "synchroniser"
from   = ["u_readout_fifo.write_gray", "u_readout_fifo.read_gray", "u_readout_fifo.read_binary[4]"]
reason = "FIFO pointers in Gray code, into two-flop synchronizers; a pointer is cleared only while the other side is stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_readout_fifo.write_state", "u_readout_fifo.read_state"]
reason = "flush request and acknowledge, each a single state flop, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_readout_fifo.entries"]
reason = "a FIFO word is written a cycle before the Gray write pointer publishes it, and is read only behind the synchronized pointer"
