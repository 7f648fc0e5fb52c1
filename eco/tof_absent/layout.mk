# ------------------------------------------------------------------
# layout.mk
# ECO of the routed release 1.3 top
# ------------------------------------------------------------------

# Included after the flow files, whose paths, stage runner and settings
# it uses. The ECO starts from the release top's routed database before
# fill and builds its own top folder beside it.

ECO_PATCH   := $(HPB_ROOT)/eco/tof_absent
ECO_TOP_DIR := $(BUILD_DIR)/hpb_top_eco
ECO_COPY    ?= $(BUILD_DIR)/eco/tof_absent
ECO_ENV      = $(TOP_BACK_ENV) TOP_BUILD=$(ECO_TOP_DIR)

.PHONY: synth-top-eco start-top-eco eco-top-tof final-top-eco gds-top-eco views-top-eco

# ================================================================== synthesis

# The patched copy through the release's synthesis script, for the
# equivalence check
synth-top-eco: eco-copy
	@$(MAKE) --no-print-directory synth-top TOP_DIR=$(ECO_TOP_DIR) TOP_RTL="$$(echo $(ECO_COPY)/rtl/*.v)"

# ================================================================== ECO

start-top-eco: margin-top
	@$(STAGE) $(ECO_TOP_DIR)/5_7_margin.odb $(ECO_TOP_DIR)/logs/5_7_start.log $(TOP_DIR)/5_7_margin.odb -- \
	    cp $(TOP_DIR)/5_7_margin.odb $(ECO_TOP_DIR)/5_7_margin.odb

eco-top-tof: start-top-eco final-top
	@$(STAGE) $(ECO_TOP_DIR)/5_8_eco.odb $(ECO_TOP_DIR)/logs/5_8_eco.log \
	    $(ECO_TOP_DIR)/5_7_margin.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef \
	    $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/antenna_diodes.tcl \
	    $(ECO_PATCH)/eco_top.tcl -- \
	    env $(ECO_ENV) ECO_START_SPEF=$(TOP_DIR)/6_final $(OPENROAD_TOP) $(ECO_PATCH)/eco_top.tcl
	@grep -E '^eco |^timing summary|^worst|^tns|^  cells|^\[INFO DRT-0199\]' $(ECO_TOP_DIR)/logs/5_8_eco.log || true

final-top-eco: eco-top-tof
	@$(STAGE) $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/logs/6_final.log \
	    $(ECO_TOP_DIR)/5_8_eco.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/extracted.tcl $(ECO_PATCH)/final_top.tcl -- \
	    env $(ECO_ENV) $(OPENROAD_TOP) $(ECO_PATCH)/final_top.tcl
	@$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(ECO_TOP_DIR)/6_final.v
	@sed -n '/^timing summary/,/^end of summary/p' $(ECO_TOP_DIR)/logs/6_final.log | grep -E '^(timing|worst|tns|  cells)'

ECO_GDS_INPUTS = $(TOP_GDS_INPUTS)

gds-top-eco: final-top-eco
	@$(STAGE) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/logs/6_gds.log \
	    $(ECO_TOP_DIR)/6_final.def $(TOP_SCRIPTS)/gds_top.sh $(TOP_SCRIPTS)/gds_top.py $(ECO_GDS_INPUTS) -- \
	    env TOP_DIR=$(ECO_TOP_DIR) TOP_LYT=$(ECO_TOP_DIR)/hpb_top.lyt TOP_GDS_INPUTS="$(ECO_GDS_INPUTS)" \
	    TOP_LEFS="$(TABLE_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PART_VIEWS)/hpb_part.lef" \
	    $(TOP_SCRIPTS)/gds_top.sh

# ================================================================== views

ECO_VIEWS = $(ECO_TOP_DIR)/views

views-top-eco: final-top-eco
	@$(STAGE) $(ECO_VIEWS)/hpb_top.lef $(ECO_VIEWS)/logs/abstract.log \
	    $(ECO_TOP_DIR)/6_final.odb $(PART_VIEWS)/hpb_part.lef $(TOP_SCRIPTS)/views_top.tcl \
	    $(TOP_SCRIPTS)/view_figures.tcl $(TOP_SCRIPTS)/lef_antenna.py -- \
	    env $(ECO_ENV) TOP_VIEWS=$(ECO_VIEWS) VIEW_CORNER=abstract $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_top.tcl
	@for corner in slow typ fast; do \
	    $(STAGE) $(ECO_VIEWS)/hpb_top_$$corner.lib $(ECO_VIEWS)/logs/$$corner.log \
	        $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final_$$corner.spef $(TOP_SDC) $(PART_VIEW_FILES) \
	        $(TOP_SCRIPTS)/load_top.tcl $(TOP_SCRIPTS)/views_top.tcl $(TOP_SCRIPTS)/view_figures.tcl -- \
	        env $(ECO_ENV) TOP_VIEWS=$(ECO_VIEWS) VIEW_CORNER=$$corner $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_top.tcl || exit 1; \
	done

# ================================================================== sign-off

# Steps of make signoff after release 1.3's own, the ECO checks last
ECO_STEPS = synth-top-eco gds-top-eco views-top-eco signoff-top-eco signoff-top-eco-125 picture-top-eco \
    $(ECO_SIGNOFF_STEPS)

.PHONY: signoff-top-eco signoff-top-eco-125

signoff-top-eco:
	signoff run signoff/hpb_top_eco.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_top_eco.full

signoff-top-eco-125:
	signoff run signoff/hpb_top_eco_125.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_top_eco_125.full

# ================================================================== picture

# The spine of the ECO top, its added cells marked against the start
.PHONY: picture-top-eco
picture-top-eco:
	@mkdir -p $(FIGURE_DIR)
	@echo "read_db $(ECO_TOP_DIR)/5_7_margin.odb; write_def $(FIGURE_DIR)/hpb_top_eco_start.def" | \
	    openroad -no_init -exit -threads 1 >$(FIGURE_DIR)/hpb_top_eco_start.log 2>&1 || \
	    { tail -5 $(FIGURE_DIR)/hpb_top_eco_start.log; exit 1; }
	@$(FIGURE_PYTHON) $(ECO_PATCH)/eco_picture.py $(FIGURE_DIR)/hpb_top_eco_start.def $(ECO_TOP_DIR)/6_final.def \
	    $(addprefix --lef ,$(FIGURE_TOP_LEFS)) --png $(FIGURE_DIR)/hpb_top_eco_spine.png --width 300
