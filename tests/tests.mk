# ------------------------------------------------------------------
# tests.mk
# Scan shift, reset, entry gate and bank clear checks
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

# ================================================================== entry clock gates

GATING_OUT   := $(TESTS_ROOT)/build/gating
GATING_BREAK := python3 $(TESTS_ROOT)/tests/gating/break_gate.py
GATING_RUNS   = "+test=full_queue +seed=1" "+test=near_full +seed=2"

.PHONY: gating test-gating

gating:
	@$(TESTS_ROOT)/tests/gating/gating.sh $(GATING_OUT)/run $(GATING_RUNS)

# A wrong enable in each gated group must fail that group's gate check, a
# gate held open must fail the check that an entry changes only after an
# enabled cycle, and a queue gate that drops frame ends must leave the lanes
# stalled or a frame unread.
test-gating:
	@rm -rf $(GATING_OUT)/broken $(GATING_OUT)/open $(GATING_OUT)/frame_end
	@$(GATING_BREAK) second_port $(TESTS_ROOT)/rtl/hpb_queue.v $(GATING_OUT)/broken/rtl/hpb_queue.v
	@$(GATING_BREAK) all_entries $(TESTS_ROOT)/rtl/hpb_part_intake.v $(GATING_OUT)/broken/rtl/hpb_part_intake.v
	@$(GATING_BREAK) read_pointer $(TESTS_ROOT)/rtl/hpb_drain.v $(GATING_OUT)/broken/rtl/hpb_drain.v
	@if $(TESTS_ROOT)/tests/gating/gating.sh $(GATING_OUT)/broken --errors 100 \
	        --replace $(GATING_OUT)/broken/rtl/hpb_queue.v --replace $(GATING_OUT)/broken/rtl/hpb_part_intake.v \
	        --replace $(GATING_OUT)/broken/rtl/hpb_drain.v "+test=full_queue +seed=1" >$(GATING_OUT)/broken.log 2>&1; then \
	    cat $(GATING_OUT)/broken.log; echo "gate checks passed wrong enables"; exit 1; fi
	@for group in 'u_queue[0-3]' 'u_part[0-3]\.u_intake' 'u_part[0-3]\.u_drain'; do \
	    grep -m 1 -E "gate check gating_tb\.dut\.$$group\.u_gate_check\.u_check: gate enables" $(GATING_OUT)/broken.log || \
	        { echo "no gate check failed in $$group"; exit 1; }; done
	@$(GATING_BREAK) test_open $(TESTS_ROOT)/rtl/hpb_drain.v $(GATING_OUT)/open/rtl/hpb_drain.v
	@if $(TESTS_ROOT)/tests/gating/gating.sh $(GATING_OUT)/open --errors 100 \
	        --replace $(GATING_OUT)/open/rtl/hpb_drain.v "+test=full_queue +seed=1" >$(GATING_OUT)/open.log 2>&1; then \
	    cat $(GATING_OUT)/open.log; echo "gate checks passed gates held open"; exit 1; fi
	@grep -m 1 -E 'gate check gating_tb\.dut\.u_part[0-3]\.u_drain\.u_gate_check\.u_check: entry [0-3] changed .* whose gate was closed' \
	    $(GATING_OUT)/open.log || { echo "no entry change in a closed cycle was found"; exit 1; }
	@$(GATING_BREAK) frame_end $(TESTS_ROOT)/rtl/hpb_queue.v $(GATING_OUT)/frame_end/rtl/hpb_queue.v
	@if $(TESTS_ROOT)/tests/gating/gating.sh $(GATING_OUT)/frame_end --errors 100 \
	        --replace $(GATING_OUT)/frame_end/rtl/hpb_queue.v "+test=full_queue +seed=1" >$(GATING_OUT)/frame_end.log 2>&1; then \
	    cat $(GATING_OUT)/frame_end.log; echo "the bench passed a queue that drops frame ends"; exit 1; fi
	@grep -E '^gating_tb: ' $(GATING_OUT)/frame_end.log
	@grep -m 1 -E '^MISMATCH .*(not read out|lanes stalled for|frames still pending)' $(GATING_OUT)/frame_end.log || \
	    { echo "the dropped frame end left no frame unread and no lane stalled"; exit 1; }
	@echo "gate checks and the frame-end run failed on the broken copies, as expected"

# ================================================================== bank clear

BANK_CLEAR_OUT     := $(TESTS_ROOT)/build/bank_clear
BANK_CLEAR_SEEDS   ?= 1 2
BANK_CLEAR_NETLIST ?= $(TESTS_ROOT)/build/hpb_part/6_final.v

.PHONY: bank-clear bank-clear-netlist test-bank-clear

bank-clear:
	@$(TESTS_ROOT)/tests/bank_clear/bank_clear.sh rtl $(BANK_CLEAR_OUT)/rtl $(BANK_CLEAR_SEEDS)

bank-clear-netlist:
	@$(TESTS_ROOT)/tests/bank_clear/bank_clear.sh netlist $(BANK_CLEAR_OUT)/netlist $(BANK_CLEAR_NETLIST) $(BANK_CLEAR_SEEDS)

# A histogram whose pair gates ignore the clear must fail, with power-up
# contents left in word 0 of every bank.
test-bank-clear:
	@rm -rf $(BANK_CLEAR_OUT)/broken
	@python3 $(TESTS_ROOT)/tests/bank_clear/break_enable.py $(TESTS_ROOT)/rtl/hpb_histogram.v $(BANK_CLEAR_OUT)/broken/rtl
	@if $(TESTS_ROOT)/tests/bank_clear/bank_clear.sh rtl $(BANK_CLEAR_OUT)/broken \
	        --replace $(BANK_CLEAR_OUT)/broken/rtl/hpb_histogram.v 1 >$(BANK_CLEAR_OUT)/broken.log 2>&1; then \
	    cat $(BANK_CLEAR_OUT)/broken.log; echo "bank clear passed a histogram whose gates ignore the clear"; exit 1; fi
	@grep -E '^bank_clear_tb: power-up reset: bank [0-3] word 0 ' $(BANK_CLEAR_OUT)/broken/seed_1.log || \
	    { tail -20 $(BANK_CLEAR_OUT)/broken.log; echo "the bench did not run"; exit 1; }
	@grep -E '^BENCH FAIL' $(BANK_CLEAR_OUT)/broken/seed_1.log || { echo "the bench did not report FAIL"; exit 1; }
	@for bank in 0 1 2 3; do \
	    grep -qE "^ERROR at .*: power-up reset: bank $$bank word 0 drained as [0-9a-fx]{8}, expected 0{8}$$" \
	        $(BANK_CLEAR_OUT)/broken/seed_1.log || { echo "no error on bank $$bank word 0"; exit 1; }; done
	@echo "bank clear failed on the broken histogram, as expected"

# ================================================================== surviving mutants

SURVIVORS_OUT   := $(TESTS_ROOT)/build/survivors
SURVIVORS_SEEDS ?= 1 2

.PHONY: survivors test-survivors

survivors:
	@$(TESTS_ROOT)/tests/survivors/survivors.sh rtl $(SURVIVORS_OUT)/rtl $(SURVIVORS_SEEDS)

# Every copy with a mutant that a test can kill must fail on every seed,
# and every copy listed as not killable must pass, as its reason says.
test-survivors:
	@$(TESTS_ROOT)/tests/survivors/survivors.sh mutants $(SURVIVORS_OUT)/mutants $(SURVIVORS_SEEDS)

# ================================================================== readout reset

READOUT_RESET_OUT          := $(TESTS_ROOT)/build/readout_reset
READOUT_RESET_RUN          := $(TESTS_ROOT)/tests/readout_reset/readout_reset.sh
READOUT_RESET_TESTS         = slice_17 slice_18 dropped_trailer saturation
READOUT_RESET_PERIODS       = 8.47,8.00
READOUT_RESET_TOP_NETLIST  ?= $(TESTS_ROOT)/build/hpb_top/6_final.v
READOUT_RESET_PART_NETLIST ?= $(TESTS_ROOT)/build/hpb_part/6_final.v

.PHONY: readout-reset readout-reset-netlist test-readout-reset

readout-reset:
	@$(READOUT_RESET_RUN) rtl $(READOUT_RESET_OUT)/rtl $(READOUT_RESET_PERIODS) $(READOUT_RESET_TESTS)

readout-reset-netlist:
	@$(READOUT_RESET_RUN) netlist $(READOUT_RESET_OUT)/netlist $(READOUT_RESET_TOP_NETLIST) $(READOUT_RESET_PART_NETLIST) \
	    $(READOUT_RESET_PERIODS) $(READOUT_RESET_TESTS)

# The merger as it was before the readout reset repair must fail every test,
# each with the mismatch that the test is built to show.
test-readout-reset:
	@rm -rf $(READOUT_RESET_OUT)/unmended && mkdir -p $(READOUT_RESET_OUT)/unmended
	@cp -r $(TESTS_ROOT)/rtl $(READOUT_RESET_OUT)/unmended/rtl
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $(READOUT_RESET_OUT)/unmended -p1 \
	    <$(TESTS_ROOT)/tests/readout_reset/unmended.patch || { echo "unmended.patch does not apply to rtl/hpb_merger.v"; exit 1; }
	@if $(READOUT_RESET_RUN) rtl $(READOUT_RESET_OUT)/unmended/run --replace $(READOUT_RESET_OUT)/unmended/rtl/hpb_merger.v \
	        $(READOUT_RESET_PERIODS) $(READOUT_RESET_TESTS) >$(READOUT_RESET_OUT)/unmended/run.log 2>&1; then \
	    cat $(READOUT_RESET_OUT)/unmended/run.log; echo "the readout reset bench passed the unmended merger"; exit 1; fi
	@grep -E '^(MISMATCH|readout-reset: )' $(READOUT_RESET_OUT)/unmended/run.log
	@for period in $$(echo $(READOUT_RESET_PERIODS) | tr , " "); do \
	    for test in $(READOUT_RESET_TESTS); do \
	        log=$(READOUT_RESET_OUT)/unmended/run/$$test-$$period.log; \
	        [ -s $$log ] && [ "$$(grep -v 'Verilog \$$finish' $$log | tail -1)" = "BENCH FAIL" ] || \
	            { echo "$$test at $$period ns did not end in BENCH FAIL"; exit 1; }; \
	    done; \
	    for test in slice_17 slice_18; do \
	        log=$(READOUT_RESET_OUT)/unmended/run/$$test-$$period.log; \
	        grep -qE '^MISMATCH at [0-9]+ ps: stream resumed at the frame 0 tile of view 15, expected the frame 0 tile of view 11$$' $$log || \
	            { echo "$$test at $$period ns: the tile of view 11 was not lost"; exit 1; }; \
	        grep -qE '^MISMATCH at [0-9]+ ps: frame 0 trailer counts 2 dropped records, expected 1$$' $$log || \
	            { echo "$$test at $$period ns: the trailer did not count 2"; exit 1; }; \
	    done; \
	    grep -qE '^MISMATCH at [0-9]+ ps: frame 2 trailer counts [0-9]+ dropped records, expected 4$$' \
	        $(READOUT_RESET_OUT)/unmended/run/dropped_trailer-$$period.log || \
	        { echo "dropped_trailer at $$period ns: the count of the dropped trailer was not lost"; exit 1; }; \
	    grep -qE '^MISMATCH at [0-9]+ ps: frame 16 trailer counts [0-9]+ dropped records, expected 255$$' \
	        $(READOUT_RESET_OUT)/unmended/run/saturation-$$period.log || \
	        { echo "saturation at $$period ns: the trailer after 256 drops did not miscount"; exit 1; }; \
	done
	@echo "the readout reset bench failed the unmended merger in every test, as expected"
