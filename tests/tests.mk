# ------------------------------------------------------------------
# tests.mk
# Scan shift, four-state reset and reset phase checks
# ------------------------------------------------------------------

TESTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_OUT   := $(TESTS_ROOT)/build/scan_sim
XPROP_OUT  := $(TESTS_ROOT)/build/xprop
PHASE_OUT  := $(TESTS_ROOT)/build/reset_phase
PHASE_SEED ?= 1

.PHONY: scan-shift-part scan-shift-top test-scan-shift xprop test-xprop reset-phase test-reset-phase

# ================================================================== scan shift

# Netlists with stitched chains. Point these at the final netlists, and
# empty the stage variables, to check a routed level.
SCAN_PART_NETLIST ?= $(TESTS_ROOT)/build/hpb_part/3_3_place.v
SCAN_TOP_NETLIST  ?= $(TESTS_ROOT)/build/hpb_top/3_3_place.v
SCAN_PART_STAGE   ?= place-part
SCAN_TOP_STAGE    ?= place-top

scan-shift-part: $(SCAN_PART_STAGE)
	@$(TESTS_ROOT)/tests/scan/scan_shift.sh part $(SCAN_OUT)/part $(SCAN_PART_NETLIST)

scan-shift-top: $(SCAN_TOP_STAGE)
	@$(TESTS_ROOT)/tests/scan/scan_shift.sh top $(SCAN_OUT)/top $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)

# A partition copy with one link of chain 0 inverted must fail on chain 0
# alone, while its length still traces.
test-scan-shift: $(SCAN_PART_STAGE)
	@mkdir -p $(SCAN_OUT)/broken
	@PYTHONDONTWRITEBYTECODE=1 python3 $(TESTS_ROOT)/tests/scan/break_chain.py --top hpb_part --chain 0 \
	    $(SCAN_PART_NETLIST) $(SCAN_OUT)/broken/hpb_part.v
	@if $(TESTS_ROOT)/tests/scan/scan_shift.sh part $(SCAN_OUT)/broken $(SCAN_OUT)/broken/hpb_part.v \
	        >$(SCAN_OUT)/broken/run.log 2>&1; then \
	    cat $(SCAN_OUT)/broken/run.log; echo "scan shift passed a broken chain"; exit 1; fi
	@grep -E '^trace |^chain ' $(SCAN_OUT)/broken/run.log
	@grep -qE '^trace hpb_part chain  0 +[0-9]+ flops  1 inversions$$' $(SCAN_OUT)/broken/run.log || \
	    { echo "the broken chain did not trace"; exit 1; }
	@grep -qE '^chain  0 .* FAIL$$' $(SCAN_OUT)/broken/run.log || { echo "chain 0 not failed"; exit 1; }
	@grep -qE '^chain  1 .* PASS$$' $(SCAN_OUT)/broken/run.log || { echo "chain 1 not passed"; exit 1; }
	@echo "scan shift failed on the broken chain, as expected"

# ================================================================== four-state reset

xprop:
	@$(TESTS_ROOT)/tests/xprop/xprop.sh $(XPROP_OUT)

# A bench that never resets clk_rd must leave a readout output unknown.
test-xprop:
	@if $(TESTS_ROOT)/tests/xprop/xprop.sh $(XPROP_OUT)/no_rd_reset +no_rd_reset \
	        >$(XPROP_OUT)/no_rd_reset.log 2>&1; then \
	    cat $(XPROP_OUT)/no_rd_reset.log; echo "xprop passed without a readout reset"; exit 1; fi
	@grep -m 3 ' unknown at ' $(XPROP_OUT)/no_rd_reset.log
	@grep -E '^(unknown samples|XPROP)' $(XPROP_OUT)/no_rd_reset.log
	@grep -qE '^(ro_valid|ro_last|ro_data)|  (ro_valid|ro_last|ro_data) unknown' $(XPROP_OUT)/no_rd_reset.log || \
	    { echo "no readout output was unknown"; exit 1; }
	@echo "xprop failed without a readout reset, as expected"

# ================================================================== reset phase

reset-phase:
	@$(TESTS_ROOT)/tests/reset_phase/reset_phase.sh $(PHASE_OUT)/run $(TESTS_ROOT)/rtl/hpb_readout_fifo.v $(PHASE_SEED)

# A FIFO whose read side acknowledges a flush without clearing its pointer
# must fail, and fail after placed resets, not only at power-up.
test-reset-phase:
	@mkdir -p $(PHASE_OUT)/broken
	@python3 $(TESTS_ROOT)/tests/reset_phase/break_fifo.py $(TESTS_ROOT)/rtl/hpb_readout_fifo.v \
	    $(PHASE_OUT)/broken/hpb_readout_fifo.v
	@if $(TESTS_ROOT)/tests/reset_phase/reset_phase.sh $(PHASE_OUT)/broken $(PHASE_OUT)/broken/hpb_readout_fifo.v \
	        $(PHASE_SEED) >$(PHASE_OUT)/broken.log 2>&1; then \
	    cat $(PHASE_OUT)/broken.log; echo "reset phase passed a broken FIFO"; exit 1; fi
	@grep -m 3 '^ERROR .* after reset ' $(PHASE_OUT)/broken.log || true
	@grep -E '^(resets|errors|RESET PHASE)' $(PHASE_OUT)/broken.log || true
	@grep -qx 'RESET PHASE FAIL' $(PHASE_OUT)/broken.log || { tail -20 $(PHASE_OUT)/broken.log; \
	    echo "the bench did not report FAIL"; exit 1; }
	@grep -qE '^errors +[1-9][0-9]* +after [1-9][0-9]* resets ' $(PHASE_OUT)/broken.log || \
	    { echo "no error after a placed reset"; exit 1; }
	@echo "reset phase failed on the broken FIFO, as expected"
