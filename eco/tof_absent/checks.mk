# ------------------------------------------------------------------
# checks.mk
# Own checks, power and hand-off of the ECO top
# ------------------------------------------------------------------

# Each target runs a release check through make, with the top's inputs
# pointed at the ECO's final database and sign-off runs, and its outputs in
# folders of their own. The partition is unchanged, so checks of the
# partition alone are not repeated. No target here starts a flow stage.

ECO_FINAL       ?= $(ECO_TOP_DIR)
ECO_SIGNOFF     ?= $(HPB_ROOT)/build/signoff/hpb_top_eco.full
ECO_SIGNOFF_125 ?= $(HPB_ROOT)/build/signoff/hpb_top_eco_125.full
ECO_CHECK_DIR   ?= $(HPB_ROOT)/build/own_checks_eco
ECO_SCAN_OUT    ?= $(HPB_ROOT)/build/scan_sim_eco
ECO_XPROP_OUT   ?= $(HPB_ROOT)/build/xprop_eco
ECO_GATING_OUT  ?= $(HPB_ROOT)/build/gating_eco
ECO_HANDOFF_DIR ?= $(HPB_ROOT)/build/handoff_eco
ECO_HANDOFF_TMP ?= $(HPB_ROOT)/build/handoff_eco_tmp

ECO_TOP_RUN = TOP_SIGNOFF=$(ECO_SIGNOFF) CHECK_DIR=$(ECO_CHECK_DIR)

ECO_SIGNOFF_STEPS = flat-timing-eco flat-timing-eco-125 insertion-delay-eco hold-share-eco clock-slew-eco \
    antenna-margin-eco ir-sum-eco tm2-spacing-eco scan-shift-eco xprop-eco gating-eco count-final-eco \
    drive-report-eco power-breakdown-eco load-shares-eco handoff-eco compare-views-eco

.PHONY: $(ECO_SIGNOFF_STEPS) test-xprop-eco

# ================================================================== timing

# Flat timing reads the top's netlist and parasitics from its sign-off run
# and the partition's from its own, as in the release.
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing $(ECO_TOP_RUN)

flat-timing-eco-125:
	@$(MAKE) --no-print-directory flat-timing-125 $(ECO_TOP_RUN)

insertion-delay-eco:
	@$(MAKE) --no-print-directory insertion-delay $(ECO_TOP_RUN)

clock-slew-eco:
	@$(MAKE) --no-print-directory clock-slew $(ECO_TOP_RUN)

# ================================================================== layout

hold-share-eco:
	@$(MAKE) --no-print-directory hold-share-top HOLD_TOP_DB=$(ECO_FINAL)/6_final.odb CHECK_DIR=$(ECO_CHECK_DIR)

antenna-margin-eco:
	@$(MAKE) --no-print-directory antenna-margin ANTENNA_TOP_DB=$(ECO_FINAL)/6_final.odb CHECK_DIR=$(ECO_CHECK_DIR)

ir-sum-eco:
	@$(MAKE) --no-print-directory ir-sum IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json

tm2-spacing-eco:
	@$(MAKE) --no-print-directory tm2-spacing-top TM2_TOP_LAYOUT=$(ECO_FINAL)/6_final.gds CHECK_DIR=$(ECO_CHECK_DIR)

count-final-eco:
	@$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(ECO_FINAL)/6_final.v

# ================================================================== simulation

scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift-top SCAN_OUT=$(ECO_SCAN_OUT) SCAN_PART_NETLIST=$(PART_DIR)/6_final.v \
	    SCAN_TOP_NETLIST=$(ECO_FINAL)/6_final.v SCAN_PART_STAGE= SCAN_TOP_STAGE=

# The release's four-state bench takes the design from design.json, so the
# final netlists are run by a script of the ECO with the same bench.
XPROP_NETLIST = $(ECO_PATCH)/xprop_netlist.sh

xprop-eco:
	@$(XPROP_NETLIST) $(ECO_XPROP_OUT)/run $(PART_DIR)/6_final.v $(ECO_FINAL)/6_final.v

# A bench that never resets clk_rd must leave a control output unknown
test-xprop-eco:
	@mkdir -p $(ECO_XPROP_OUT)
	@if $(XPROP_NETLIST) $(ECO_XPROP_OUT)/no_rd_reset $(PART_DIR)/6_final.v $(ECO_FINAL)/6_final.v +no_rd_reset \
	        >$(ECO_XPROP_OUT)/no_rd_reset.log 2>&1; then \
	    cat $(ECO_XPROP_OUT)/no_rd_reset.log; echo "xprop netlist passed without a readout reset"; exit 1; fi
	@grep -E '^(unknown|readout|XPROP)' $(ECO_XPROP_OUT)/no_rd_reset.log
	@grep -qE '^unknown control samples [1-9][0-9]*$$' $(ECO_XPROP_OUT)/no_rd_reset.log || \
	    { echo "no control output was unknown"; exit 1; }
	@echo "xprop netlist failed without a readout reset, as expected"

# Every design file of the patched copy and its patched gate bench replace
# their frozen namesakes
gating-eco: eco-copy
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))'); \
	    [ -n "$$files" ] || { echo "gating-eco: no design files in $(ECO_COPY)/design.json"; exit 1; }; \
	    $(HPB_ROOT)/tests/gating/gating.sh $(ECO_GATING_OUT)/run $$(printf -- '--replace $(HPB_ROOT)/%s ' $$files) \
	        --replace $(ECO_COPY)/tb/gating_tb.sv --replace $(ECO_COPY)/tb/gating_check.sv $(GATING_RUNS)

# ================================================================== reports and power

drive-report-eco:
	@$(MAKE) --no-print-directory drive-report DRIVE_TOP_SIGNOFF=$(ECO_SIGNOFF_125) CHECK_DIR=$(ECO_CHECK_DIR)

power-breakdown-eco:
	@$(MAKE) --no-print-directory power-breakdown TOP_SIGNOFF=$(ECO_SIGNOFF) POWER_DIR=$(ECO_CHECK_DIR)/power

# The load monitor is built from the checkout's RTL. The ECO adds and
# removes no register, so the groups are those of the patched copy too.
load-shares-eco:
	@$(MAKE) --no-print-directory load-shares TOP_SIGNOFF=$(ECO_SIGNOFF) POWER_DIR=$(ECO_CHECK_DIR)/power

# ================================================================== hand-off

ECO_HANDOFF = TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TMP=$(ECO_HANDOFF_TMP) \
    handoff_db_hpb_top=$(ECO_FINAL)/6_final.odb handoff_gds_hpb_top=$(ECO_FINAL)/6_final.gds \
    handoff_views_hpb_top=$(ECO_FINAL)/views

handoff-eco:
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

compare-views-eco:
	@$(MAKE) --no-print-directory compare-views $(ECO_HANDOFF)
