# ------------------------------------------------------------------
# flow_back_top.mk
# Clock trees, routing and GDS of hpb_top
# ------------------------------------------------------------------

# Included after flow_top.mk, whose paths, views and settings it uses.

# The top's trees allow for the clock latency inside the partition, so its
# views come from the partition's latest database that holds a tree.
PART_PLACED := $(firstword $(wildcard $(PART_DIR)/6_final.odb $(PART_DIR)/4_2_repair.odb) $(PART_DIR)/3_3_place.odb)
PART_SPEF   := $(if $(filter %/6_final.odb,$(PART_PLACED)),$(PART_DIR)/6_final)

TOP_BACK_SETUP = $(TOP_SETUP) $(CELLS_DIR)/clock_tree_cells.txt $(TOP_SCRIPTS)/back_top.tcl \
                 $(TOP_SCRIPTS)/antenna_rounds.tcl
TOP_BACK_ENV   = $(TOP_ENV) HPB_CLOCK_CELLS=$(CELLS_DIR)/clock_tree_cells.txt

.PHONY: cts-top repair-top groute-top route-top eco-top eco2-top eco3-top sram-top margin-top final-top gds-top

# ================================================================== clock trees

cts-top: place-top
	@$(STAGE) $(TOP_DIR)/4_1_cts.odb $(TOP_DIR)/logs/4_1_cts.log \
	    $(TOP_DIR)/3_3_place.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/cts_top.tcl \
	    $(TOP_SCRIPTS)/clock_plan.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/cts_top.tcl
	@sed -n '/^clock summary/,/^end of clock summary/p' $(TOP_DIR)/logs/4_1_cts.log | grep -E '^(clock|  clk_|  u_)'

repair-top: cts-top
	@$(STAGE) $(TOP_DIR)/4_2_repair.odb $(TOP_DIR)/logs/4_2_repair.log \
	    $(TOP_DIR)/4_1_cts.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/repair_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/repair_top.tcl
	@sed -n '/^timing summary/,/^end of summary/p' $(TOP_DIR)/logs/4_2_repair.log | grep -E '^(timing|worst|tns|  cells)'

# ================================================================== routing

groute-top: repair-top
	@$(STAGE) $(TOP_DIR)/5_1_groute.odb $(TOP_DIR)/logs/5_1_groute.log \
	    $(TOP_DIR)/4_2_repair.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/groute_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/groute_top.tcl
	@grep -E '^Total .*|^timing summary|^worst|^tns|^  cells|^partition diodes' $(TOP_DIR)/logs/5_1_groute.log || true

route-top: groute-top
	@$(STAGE) $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/logs/5_2_route.log \
	    $(TOP_DIR)/5_1_groute.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/droute_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/droute_top.tcl
	@grep -E '^\[INFO DRT-0199\]|^\[INFO ANT-0002\]|^antenna' $(TOP_DIR)/logs/5_2_route.log || true

# ================================================================== repair on the routed top

eco-top: route-top
	@$(STAGE) $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/logs/5_3_eco.log \
	    $(TOP_DIR)/5_2_route.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/eco_top.tcl -- \
	    sh -c 'env $(TOP_BACK_ENV) ECO_STEP=extract $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl && \
	        env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns|^  cells' $(TOP_DIR)/logs/5_3_eco.log || true

# A second round, on the first one's result
eco2-top: eco-top
	@$(STAGE) $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/logs/5_4_eco.log \
	    $(TOP_DIR)/5_3_eco.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/eco_top.tcl -- \
	    sh -c 'env $(TOP_BACK_ENV) ECO_FROM=5_3_eco ECO_TO=5_4_eco ECO_STEP=extract $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl && \
	        env $(TOP_BACK_ENV) ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns|^  cells' $(TOP_DIR)/logs/5_4_eco.log || true

# A third round: on the top, each round's reroute moved the worst setup
# path by 0.2 to 0.5 ns (runs T11 and T12)
eco3-top: eco2-top
	@$(STAGE) $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/logs/5_5_eco.log \
	    $(TOP_DIR)/5_4_eco.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/eco_top.tcl -- \
	    sh -c 'env $(TOP_BACK_ENV) ECO_FROM=5_4_eco ECO_TO=5_5_eco ECO_STEP=extract $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl && \
	        env $(TOP_BACK_ENV) ECO_FROM=5_4_eco ECO_TO=5_5_eco $(OPENROAD_TOP) $(TOP_SCRIPTS)/eco_top.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns|^  cells' $(TOP_DIR)/logs/5_5_eco.log || true

# The tables' read-data buffers beside their pins
sram-top: eco3-top
	@$(STAGE) $(TOP_DIR)/5_6_sram.odb $(TOP_DIR)/logs/5_6_sram.log \
	    $(TOP_DIR)/5_5_eco.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/sram_outputs_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/sram_outputs_top.tcl
	@grep -E '^moved |^inserted |^table output|^nets rerouted|^antenna rounds|^\[INFO DRT-0199\]' $(TOP_DIR)/logs/5_6_sram.log || true

# Diodes at the gate pins within 10% of a required antenna ratio
margin-top: sram-top
	@$(STAGE) $(TOP_DIR)/5_7_margin.odb $(TOP_DIR)/logs/5_7_margin.log \
	    $(TOP_DIR)/5_6_sram.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/antenna_diodes.tcl $(TOP_SCRIPTS)/margin_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/margin_top.tcl
	@grep -E '^margin |^antenna rounds|^\[INFO DRT-0199\]' $(TOP_DIR)/logs/5_7_margin.log || true

# ================================================================== final

final-top: margin-top
	@$(STAGE) $(TOP_DIR)/6_final.odb $(TOP_DIR)/logs/6_final.log \
	    $(TOP_DIR)/5_7_margin.odb $(TOP_SDC) $(TOP_BACK_SETUP) $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/final_top.tcl -- \
	    env $(TOP_BACK_ENV) $(OPENROAD_TOP) $(TOP_SCRIPTS)/final_top.tcl
	@$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(TOP_DIR)/6_final.v
	@sed -n '/^timing summary/,/^end of summary/p' $(TOP_DIR)/logs/6_final.log | grep -E '^(timing|worst|tns|  cells)'

# The partition's own GDS is merged in, so that the decks see the whole
# block. The technology file is generated in the DEF's folder, since the
# stream reads LEF paths from there.
TABLE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LYT = $(TOP_DIR)/hpb_top.lyt
TOP_GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                 $(TABLE_SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $(PART_DIR)/6_final.gds

gds-top: final-top
	@$(STAGE) $(TOP_DIR)/6_final.gds $(TOP_DIR)/logs/6_gds.log \
	    $(TOP_DIR)/6_final.def $(TOP_SCRIPTS)/gds_top.sh $(TOP_SCRIPTS)/gds_top.py $(TOP_GDS_INPUTS) -- \
	    env TOP_DIR=$(TOP_DIR) TOP_LYT=$(TOP_LYT) TOP_GDS_INPUTS="$(TOP_GDS_INPUTS)" \
	    TOP_LEFS="$(TABLE_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PART_VIEWS)/hpb_part.lef" \
	    $(TOP_SCRIPTS)/gds_top.sh

# ================================================================== hand-off views

# The top's abstract and timing views for chip integration, one corner a
# session, from the final database and its extracted parasitics.
TOP_VIEWS ?= $(TOP_DIR)/views

.PHONY: views-top
views-top: final-top
	@$(STAGE) $(TOP_VIEWS)/hpb_top.lef $(TOP_VIEWS)/logs/abstract.log \
	    $(TOP_DIR)/6_final.odb $(PART_VIEWS)/hpb_part.lef $(TOP_SCRIPTS)/views_top.tcl \
	    $(TOP_SCRIPTS)/view_figures.tcl $(TOP_SCRIPTS)/lef_antenna.py -- \
	    env $(TOP_ENV) TOP_VIEWS=$(TOP_VIEWS) VIEW_CORNER=abstract $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_top.tcl
	@for corner in slow typ fast; do \
	    $(STAGE) $(TOP_VIEWS)/hpb_top_$$corner.lib $(TOP_VIEWS)/logs/$$corner.log \
	        $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_$$corner.spef $(TOP_SDC) $(PART_VIEW_FILES) \
	        $(TOP_SCRIPTS)/load_top.tcl $(TOP_SCRIPTS)/views_top.tcl $(TOP_SCRIPTS)/view_figures.tcl -- \
	        env $(TOP_ENV) TOP_VIEWS=$(TOP_VIEWS) VIEW_CORNER=$$corner $(OPENROAD_TOP) $(TOP_SCRIPTS)/views_top.tcl || exit 1; \
	done
