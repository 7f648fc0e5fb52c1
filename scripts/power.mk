# ------------------------------------------------------------------
# power.mk
# Power by group and register load shares
# ------------------------------------------------------------------

POWER_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_DIR     ?= $(POWER_ROOT)/build/own_checks/power
POWER_KIT_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_CASES    = $(POWER_ROOT)/tests/cases

PART_SIGNOFF ?= $(POWER_ROOT)/build/signoff/hpb_part.full
TOP_SIGNOFF  ?= $(POWER_ROOT)/build/signoff/hpb_top.full

.PHONY: power-breakdown test-power-breakdown load-shares test-load-shares

# ================================================================== power by group

POWER_BREAKDOWN = python3 $(POWER_ROOT)/scripts/power_breakdown.py --kit-lib $(POWER_KIT_LIB)

# The top's macro group is checked against the partition's own run
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	$(POWER_BREAKDOWN) --signoff $(PART_SIGNOFF) --level hpb_part \
	    --out $(POWER_DIR)/hpb_part.txt --rst $(POWER_DIR)/hpb_part.rst || status=1; \
	$(POWER_BREAKDOWN) --signoff $(TOP_SIGNOFF) --level hpb_top --part-signoff $(PART_SIGNOFF) \
	    --out $(POWER_DIR)/hpb_top.txt --rst $(POWER_DIR)/hpb_top.rst || status=1; \
	exit $$status

POWER_TEST  = $(POWER_DIR)/tests
SPOIL_POWER = python3 $(POWER_CASES)/spoil_power_report.py --signoff $(PART_SIGNOFF)

# expect_breakdown_failure CASE,MESSAGE
define expect_breakdown_failure
if $(POWER_BREAKDOWN) --signoff $(POWER_TEST)/$(1) --level hpb_part --out $(POWER_TEST)/$(1).txt \
        --rst $(POWER_TEST)/$(1).rst >$(POWER_TEST)/$(1).log 2>&1; then \
    cat $(POWER_TEST)/$(1).log; echo "power_breakdown passed $(1)"; exit 1; fi; \
grep '^power_breakdown: ' $(POWER_TEST)/$(1).log; \
grep -q '$(2)' $(POWER_TEST)/$(1).log || { echo "power_breakdown failed on $(1) for another reason"; exit 1; }
endef

test-power-breakdown:
	@rm -rf $(POWER_TEST)
	@mkdir -p $(POWER_TEST)
	@$(SPOIL_POWER) --out $(POWER_TEST)/clock_moved --move-clock 5
	@$(call expect_breakdown_failure,clock_moved,clock group adds up to .* (limit 2%))
	@$(SPOIL_POWER) --out $(POWER_TEST)/no_power_check --drop-check power
	@$(call expect_breakdown_failure,no_power_check,the power check did not run)
	@$(SPOIL_POWER) --out $(POWER_TEST)/short_row --cut-row 100
	@$(call expect_breakdown_failure,short_row,instances.tsv:100: 4 fields)
	@$(SPOIL_POWER) --out $(POWER_TEST)/no_parasitics --leave-out parasitics
	@$(call expect_breakdown_failure,no_parasitics,missing file .*/parasitics/)
	@test ! -e $(POWER_TEST)/clock_moved.txt || { echo "power_breakdown wrote tables for a failed run"; exit 1; }
	@echo "power_breakdown failed on each spoiled sign-off folder, as expected"

# ================================================================== register load shares

# The checkout's RTL is measured against the current sign-off folders. The
# release 1.1 record was made by load-shares-r11 from that release's RTL
# and its saved sign-off runs, which R11_PART and R11_TOP must name.
LOAD_DIR      ?= $(POWER_DIR)/loads
LOAD_SHARES    = $(POWER_ROOT)/tests/power/load_shares.sh
R11_COMMIT    ?= a2471c9
R11_MONITOR    = $(POWER_ROOT)/tests/power/load_monitor_r11.sv

.PHONY: load-shares-r11

load-shares:
	@$(LOAD_SHARES) $(LOAD_DIR)/work work $(PART_SIGNOFF) $(TOP_SIGNOFF)

load-shares-r11:
	@test -n "$(R11_PART)" -a -n "$(R11_TOP)" || { echo "load-shares-r11: set R11_PART and R11_TOP"; exit 1; }
	@$(LOAD_SHARES) $(LOAD_DIR)/r11 $(R11_COMMIT) $(R11_PART) $(R11_TOP)
	@cmp -s $(LOAD_DIR)/r11/load_monitor_r11.sv $(R11_MONITOR) || { \
	    echo "load-shares: $(R11_MONITOR) is not what the generator writes now; compare it with"; \
	    echo "$(LOAD_DIR)/r11/load_monitor_r11.sv and commit the new one with the generator change"; exit 1; }

# A monitor whose condition for the first queue's entries is held low must
# see those registers change and fail.
test-load-shares:
	@mkdir -p $(LOAD_DIR)
	@if $(LOAD_SHARES) $(LOAD_DIR)/held_low work $(PART_SIGNOFF) $(TOP_SIGNOFF) 'u_queue0.g_entry[*].entry' \
	        >$(LOAD_DIR)/held_low.log 2>&1; then \
	    cat $(LOAD_DIR)/held_low.log; echo "load_shares passed a monitor with a condition held low"; exit 1; fi
	@grep -E '^(load\[|load_table: )' $(LOAD_DIR)/held_low.log
	@grep -qE '^load_table: u_queue0.g_entry\[\*\].entry changed in [1-9][0-9]* cycles' $(LOAD_DIR)/held_low.log || \
	    { echo "load_shares failed for another reason"; exit 1; }
	@echo "load_shares failed with a condition held low, as expected"
