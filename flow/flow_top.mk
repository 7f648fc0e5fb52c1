# ------------------------------------------------------------------
# flow_top.mk
# Flow targets of hpb_top and the partition's views
# ------------------------------------------------------------------

# Included after flow.mk, whose paths, stage runner and cell lists it uses.

TOP_DIR      := $(BUILD_DIR)/hpb_top
TOP_CONFIG   := $(FLOW_DIR)/hpb_top/config.mk
TOP_RTL      ?= $(sort $(wildcard $(HPB_ROOT)/rtl/*.v))
TOP_SDC      := $(FLOW_DIR)/constraints/hpb_top.sdc
TOP_SCRIPTS  := $(FLOW_DIR)/scripts
OPENROAD_TOP := openroad -no_init -threads 3 -exit

# The partition enters the top by these views, from the views-part target.
PART_VIEWS   ?= $(PART_DIR)/views
PART_VIEW_FILES = $(PART_VIEWS)/hpb_part.lef $(PART_VIEWS)/hpb_part_slow.lib \
                  $(PART_VIEWS)/hpb_part_typ.lib $(PART_VIEWS)/hpb_part_fast.lib \
                  $(PART_VIEWS)/hpb_part_latency_slow.txt

TOP_SETUP = $(FLOW_DIR)/common.mk $(TOP_CONFIG) $(TOP_SCRIPTS)/load_top.tcl \
            $(CELLS_DIR)/dont_use_cells.txt $(PART_VIEW_FILES)
TOP_ENV   = TOP_BUILD=$(TOP_DIR) TOP_SDC=$(TOP_SDC) HPB_PART_VIEWS=$(PART_VIEWS) \
            HPB_DONT_USE=$(CELLS_DIR)/dont_use_cells.txt

.PHONY: views-part synth-top floorplan-top scan-top pdn-top global-place-top stitch-top place-top
.PHONY: check-floorplan-top test-check-floorplan-top

# ================================================================== partition views

# One corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output.
# The final database is read with its extracted parasitics, one SPEF a
# corner, PART_SPEF being their common prefix.
PART_PLACED ?= $(PART_DIR)/3_3_place.odb
PART_SPEF   ?=
VIEW_INPUTS  = $(PART_PLACED) $(if $(PART_SPEF),$(foreach c,slow typ fast,$(PART_SPEF)_$(c).spef)) \
               $(PART_SDC) $(TOP_SCRIPTS)/views_part.tcl $(TOP_SCRIPTS)/view_figures.tcl $(TOP_SCRIPTS)/lef_antenna.py

views-part: place-part
	@$(STAGE) $(PART_VIEWS)/hpb_part.lef $(PART_VIEWS)/logs/abstract.log $(VIEW_INPUTS) -- \
	    env PART_PLACED=$(PART_PLACED) PART_VIEWS=$(PART_VIEWS) PART_SDC=$(PART_SDC) VIEW_CORNER=abstract \
	    $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_part.tcl
	@for corner in slow typ fast; do \
	    $(STAGE) $(PART_VIEWS)/hpb_part_$$corner.lib $(PART_VIEWS)/logs/$$corner.log $(VIEW_INPUTS) -- \
	        env PART_PLACED=$(PART_PLACED) PART_SPEF=$(PART_SPEF) PART_VIEWS=$(PART_VIEWS) PART_SDC=$(PART_SDC) VIEW_CORNER=$$corner \
	        $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_part.tcl || exit 1; \
	done

# ================================================================== hpb_top

synth-top: cells views-part
	@$(STAGE) $(TOP_DIR)/1_synth.v $(TOP_DIR)/logs/1_synth.log \
	    $(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) -- \
	    sh -c 'rm -rf $(TOP_DIR)/orfs && \
	        $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR)/orfs \
	            HPB_TOP_RTL="$(TOP_RTL)" HPB_PART_VIEWS=$(PART_VIEWS) synth && \
	        cp $(TOP_DIR)/orfs/results/ihp-sg13g2/hpb_top/base/1_2_yosys.v $(TOP_DIR)/1_synth.v'
	@$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(TOP_DIR)/1_synth.v

floorplan-top: synth-top
	@$(STAGE) $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/logs/2_1_floorplan.log \
	    $(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/floorplan_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/floorplan_top.tcl
	@grep -E '^(Die|Table|Partition) ' $(TOP_DIR)/logs/2_1_floorplan.log || true

scan-top: floorplan-top
	@$(STAGE) $(TOP_DIR)/2_2_scan.odb $(TOP_DIR)/logs/2_2_scan.log \
	    $(TOP_DIR)/2_1_floorplan.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/scan_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/scan_top.tcl

pdn-top: scan-top
	@$(STAGE) $(TOP_DIR)/2_3_pdn.odb $(TOP_DIR)/logs/2_3_pdn.log \
	    $(TOP_DIR)/2_2_scan.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/pdn_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/pdn_top.tcl

global-place-top: pdn-top
	@$(STAGE) $(TOP_DIR)/3_1_global.odb $(TOP_DIR)/logs/3_1_global.log \
	    $(TOP_DIR)/2_3_pdn.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/global_place_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/global_place_top.tcl

stitch-top: global-place-top
	@$(STAGE) $(TOP_DIR)/3_2_scan.odb $(TOP_DIR)/logs/3_2_scan.log \
	    $(TOP_DIR)/3_1_global.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/stitch_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/stitch_top.tcl
	@grep -E '^Scan chain' $(TOP_DIR)/logs/3_2_scan.log

place-top: stitch-top
	@$(STAGE) $(TOP_DIR)/3_3_place.odb $(TOP_DIR)/logs/3_3_place.log \
	    $(TOP_DIR)/3_2_scan.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/place_top.tcl -- \
	    env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/place_top.tcl
	@$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(TOP_DIR)/3_3_place.v
	@# Placed timing at the slow corner alone
	@$(STAGE) $(TOP_DIR)/reports/3_3_place.rpt $(TOP_DIR)/logs/report.log \
	    $(TOP_DIR)/3_3_place.odb $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/report_top.tcl -- \
	    sh -c 'env $(TOP_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/report_top.tcl && \
	        mkdir -p $(TOP_DIR)/reports && cp $(TOP_DIR)/logs/report.log $(TOP_DIR)/reports/3_3_place.rpt'
	@sed -n '/^==== /,$$p' $(TOP_DIR)/reports/3_3_place.rpt | grep -E '^(====|cells|buffers|tie|flops|cell area|worst|tns)'

# ================================================================== floorplan check

check-floorplan-top: place-top
	env CHECK_ODB=$(TOP_DIR)/3_3_place.odb $(OPENROAD_TOP) $(HPB_ROOT)/scripts/check_floorplan_top.tcl

# The check must fail on the placed top with its south-west partition
# turned to R0, so that its pins face the die's edge.
TURNED_TOP = $(TOP_DIR)/tests/turned_partition

test-check-floorplan-top: place-top
	@mkdir -p $(dir $(TURNED_TOP))
	@printf '%s\n' \
	    'read_db $(TOP_DIR)/3_3_place.odb' \
	    'set part [[ord::get_db_block] findInst u_part2]' \
	    'set x [[$$part getBBox] xMin]' \
	    'set y [[$$part getBBox] yMin]' \
	    '$$part setPlacementStatus PLACED' \
	    '$$part setOrient R0' \
	    '$$part setLocation $$x $$y' \
	    'write_db $(TURNED_TOP).odb' >$(TURNED_TOP).tcl
	@$(OPENROAD_TOP) $(TURNED_TOP).tcl >$(TURNED_TOP).log 2>&1
	@if env CHECK_ODB=$(TURNED_TOP).odb $(OPENROAD_TOP) $(HPB_ROOT)/scripts/check_floorplan_top.tcl \
	        >$(TURNED_TOP).out 2>&1; then \
	    cat $(TURNED_TOP).out; \
	    echo "check_floorplan_top passed a turned partition"; exit 1; \
	fi
	@grep -E '^FAIL ' $(TURNED_TOP).out
	@echo "check_floorplan_top failed on the turned partition, as expected"
