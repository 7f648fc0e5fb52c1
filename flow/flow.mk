# ------------------------------------------------------------------
# flow.mk
# Flow targets of both levels
# ------------------------------------------------------------------

HPB_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR   := $(HPB_ROOT)/flow
BUILD_DIR  := $(HPB_ROOT)/build
CELLS_DIR  := $(BUILD_DIR)/cells
STAGE      := $(FLOW_DIR)/stage.sh
OPENROAD   := openroad -no_init -threads 4 -exit
# The partition's detailed route opens on 8 threads; setup.tcl, which every
# stage script sources, then pins the session to 4, so the router runs on 4.
OPENROAD_ROUTE := openroad -no_init -threads 8 -exit
ORFS       := $(MAKE) --no-print-directory -C $(FLOW_HOME)
export HPB_ROOT

.PHONY: cells synth-part floorplan-part scan-part pdn-part global-place-part stitch-part place-part
.PHONY: ci-flow check-floorplan-part test-count-unapproved test-check-floorplan

# ================================================================== approved cells

KIT_LIBERTY = $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib))

cells:
	@$(STAGE) $(CELLS_DIR)/dont_use_cells.txt $(CELLS_DIR)/approved_cells.log \
	    $(HPB_ROOT)/scripts/approved_cells.py $(KIT_LIBERTY) -- \
	    python3 $(HPB_ROOT)/scripts/approved_cells.py --out $(CELLS_DIR)
	@grep -E "^(Approved|Removed|Clock tree) cells: +[0-9]+$$" $(CELLS_DIR)/approved_cells.rpt

COUNT_UNAPPROVED = $(HPB_ROOT)/scripts/count_unapproved \
    --approved $(CELLS_DIR)/approved_cells.txt --removed $(CELLS_DIR)/dont_use_cells.txt

# ================================================================== hpb_part

PART_DIR    := $(BUILD_DIR)/hpb_part
PART_CONFIG := $(FLOW_DIR)/hpb_part/config.mk
PART_RTL    ?= $(addprefix $(HPB_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HPB_ROOT)/designs/hpb_part.json"))["files"]))'))
PART_SDC    := $(FLOW_DIR)/constraints/hpb_part.sdc
PART_SETUP  := $(FLOW_DIR)/common.mk $(PART_CONFIG) $(FLOW_DIR)/scripts/setup.tcl $(CELLS_DIR)/dont_use_cells.txt
PART_ENV     = HPB_LEVEL=hpb_part HPB_BUILD=$(PART_DIR) HPB_SDC=$(PART_SDC) \
               HPB_MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist HPB_CELLS=$(CELLS_DIR) \
               MAX_ROUTING_LAYER=Metal5 MIN_ROUTING_LAYER=Metal2

synth-part: cells
	@$(STAGE) $(PART_DIR)/1_synth.v $(PART_DIR)/logs/1_synth.log \
	    $(PART_RTL) $(PART_SDC) $(PART_SETUP) -- \
	    sh -c 'rm -rf $(PART_DIR)/orfs && \
	        $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_DIR)/orfs HPB_PART_RTL="$(PART_RTL)" synth && \
	        cp $(PART_DIR)/orfs/results/ihp-sg13g2/hpb_part/base/1_2_yosys.v $(PART_DIR)/1_synth.v'
	@$(COUNT_UNAPPROVED) --top hpb_part --macro 'RM_IHPSG13_*' $(PART_DIR)/1_synth.v

floorplan-part: synth-part
	@$(STAGE) $(PART_DIR)/2_1_floorplan.odb $(PART_DIR)/logs/2_1_floorplan.log \
	    $(PART_DIR)/1_synth.v $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/floorplan_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/floorplan_part.tcl
	@grep -E '^(outline|utilization|cells)' $(PART_DIR)/logs/2_1_floorplan.log || true

scan-part: floorplan-part
	@$(STAGE) $(PART_DIR)/2_2_scan.odb $(PART_DIR)/logs/2_2_scan.log \
	    $(PART_DIR)/2_1_floorplan.odb $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/scan_replace.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/scan_replace.tcl

pdn-part: scan-part
	@$(STAGE) $(PART_DIR)/2_3_pdn.odb $(PART_DIR)/logs/2_3_pdn.log \
	    $(PART_DIR)/2_2_scan.odb $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/pdn_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/pdn_part.tcl

global-place-part: pdn-part
	@$(STAGE) $(PART_DIR)/3_1_global.odb $(PART_DIR)/logs/3_1_global.log \
	    $(PART_DIR)/2_3_pdn.odb $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/global_place.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl

stitch-part: global-place-part
	@$(STAGE) $(PART_DIR)/3_2_scan.odb $(PART_DIR)/logs/3_2_scan.log \
	    $(PART_DIR)/3_1_global.odb $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/scan_stitch.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/scan_stitch.tcl

place-part: stitch-part
	@$(STAGE) $(PART_DIR)/3_3_place.odb $(PART_DIR)/logs/3_3_place.log \
	    $(PART_DIR)/3_2_scan.odb $(PART_SDC) $(PART_SETUP) $(FLOW_DIR)/scripts/detail_place.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/detail_place.tcl
	@$(COUNT_UNAPPROVED) --top hpb_part --macro 'RM_IHPSG13_*' $(PART_DIR)/3_3_place.v
	@sed -n '/^timing summary/,/^end of summary/p' $(PART_DIR)/logs/3_3_place.log

check-floorplan-part: place-part
	@env $(PART_ENV) HPB_CHECK_DB=$(PART_DIR)/3_3_place.odb $(OPENROAD) $(HPB_ROOT)/scripts/check_floorplan \
	    >$(PART_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E ' (ok|MISS) |^check_floorplan' $(PART_DIR)/logs/check_floorplan.log; exit $$status

# ================================================================== CI

# Through global placement and scan stitching, then the constraint, macro
# and supply checks. An SDC name that matches nothing shows as the timer's
# own "not found" warning in the log.
ci-flow: stitch-part
	@env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/ci_checks.tcl >$(PART_DIR)/logs/ci_checks.log 2>&1; \
	    status=$$?; grep -E '^[a-z].* (ok|FAIL) |^  |^ci checks' $(PART_DIR)/logs/ci_checks.log; \
	    if grep -E 'STA-[0-9]+\] .* not found' $(PART_DIR)/logs/ci_checks.log; then \
	        echo "ci-flow: a constraint matches nothing"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then echo "ci-flow: failed, see $(PART_DIR)/logs/ci_checks.log"; exit 1; fi

# ================================================================== own tests

# Each must see its check fail on a bad input.
test-count-unapproved: cells
	@mkdir -p $(BUILD_DIR)/flow
	@if $(COUNT_UNAPPROVED) --top bad_top $(HPB_ROOT)/tests/cases/unapproved_netlist.v \
	        >$(BUILD_DIR)/flow/count_unapproved.out 2>&1; then \
	    cat $(BUILD_DIR)/flow/count_unapproved.out; \
	    echo "count_unapproved passed a netlist with unapproved cells"; exit 1; \
	fi
	@grep -q '^UNAPPROVED bad_top 2$$' $(BUILD_DIR)/flow/count_unapproved.out
	@echo "count_unapproved failed on the bad netlist, as expected"

# A copy of the placed partition with bank 0 turned, the clock pin moved north
# and one scan chain cut must fail every one of those targets.
test-check-floorplan: place-part
	@mkdir -p $(BUILD_DIR)/flow
	@env $(PART_ENV) HPB_CHECK_DB=$(PART_DIR)/3_3_place.odb HPB_BAD_DB=$(BUILD_DIR)/flow/bad_floorplan.odb \
	    $(OPENROAD) $(HPB_ROOT)/tests/cases/spoil_floorplan.tcl >$(BUILD_DIR)/flow/spoil_floorplan.log 2>&1
	@if env $(PART_ENV) HPB_CHECK_DB=$(BUILD_DIR)/flow/bad_floorplan.odb $(OPENROAD) \
	        $(HPB_ROOT)/scripts/check_floorplan >$(BUILD_DIR)/flow/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a spoiled floorplan"; exit 1; fi
	@grep -E ' MISS ' $(BUILD_DIR)/flow/check_floorplan_bad.log
	@for target in 'bank 0' clock-pin 'chain 0'; do \
	    grep -q "^$$target *MISS" $(BUILD_DIR)/flow/check_floorplan_bad.log || \
	        { echo "check_floorplan missed the spoiled $$target"; exit 1; }; done
	@echo "check_floorplan failed on the spoiled floorplan, as expected"
