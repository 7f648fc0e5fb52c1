# ------------------------------------------------------------------
# flow_back.mk
# Clock tree, routing and GDS of hpb_part
# ------------------------------------------------------------------

# Included after flow.mk, whose paths, stage runner and settings it uses.

PART_BACK_SETUP = $(PART_SETUP) $(CELLS_DIR)/clock_tree_cells.txt $(FLOW_DIR)/scripts/back_part.tcl \
                  $(FLOW_DIR)/scripts/antenna_rounds.tcl

.PHONY: cts-part repair-part groute-part route-part eco-part eco2-part sram-part clock-part eco3-part cap-part margin-part final-part gds-part

# ================================================================== clock tree

cts-part: place-part
	@$(STAGE) $(PART_DIR)/4_1_cts.odb $(PART_DIR)/logs/4_1_cts.log \
	    $(PART_DIR)/3_3_place.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/cts_part.tcl \
	    $(FLOW_DIR)/scripts/clock_plan.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/cts_part.tcl
	@sed -n '/^clock summary/,/^$$/p' $(PART_DIR)/logs/4_1_cts.log

repair-part: cts-part
	@$(STAGE) $(PART_DIR)/4_2_repair.odb $(PART_DIR)/logs/4_2_repair.log \
	    $(PART_DIR)/4_1_cts.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/repair_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/repair_part.tcl
	@sed -n '/^timing summary/,/^end of summary/p' $(PART_DIR)/logs/4_2_repair.log | grep -E '^(timing|worst|tns|  cells)'

# ================================================================== routing

groute-part: repair-part
	@$(STAGE) $(PART_DIR)/5_1_groute.odb $(PART_DIR)/logs/5_1_groute.log \
	    $(PART_DIR)/4_2_repair.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/groute_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/groute_part.tcl
	@grep -E '^\[INFO GRT-0096\]|^Total .*Overflow|^timing summary|^worst|^tns' $(PART_DIR)/logs/5_1_groute.log || true

route-part: groute-part
	@$(STAGE) $(PART_DIR)/5_2_route.odb $(PART_DIR)/logs/5_2_route.log \
	    $(PART_DIR)/5_1_groute.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/droute_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD_ROUTE) $(FLOW_DIR)/scripts/droute_part.tcl
	@grep -E '^\[INFO DRT-0199\]|^\[INFO ANT-0002\]|^routing' $(PART_DIR)/logs/5_2_route.log || true

# ================================================================== repair on the routed partition

eco-part: route-part
	@$(STAGE) $(PART_DIR)/5_3_eco.odb $(PART_DIR)/logs/5_3_eco.log \
	    $(PART_DIR)/5_2_route.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/eco_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl && \
	        env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns' $(PART_DIR)/logs/5_3_eco.log || true

# A second round, on the first one's result: rerouting in the first moves
# a few paths by some tens of picoseconds.
eco2-part: eco-part
	@$(STAGE) $(PART_DIR)/5_4_eco.odb $(PART_DIR)/logs/5_4_eco.log \
	    $(PART_DIR)/5_3_eco.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/eco_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_FROM=5_3_eco ECO_TO=5_4_eco ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl && \
	        env $(PART_ENV) ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns' $(PART_DIR)/logs/5_4_eco.log || true

# The banks' read-data buffers beside their pins
sram-part: eco2-part
	@$(STAGE) $(PART_DIR)/5_5_sram.odb $(PART_DIR)/logs/5_5_sram.log \
	    $(PART_DIR)/5_4_eco.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/sram_outputs_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/sram_outputs_part.tcl
	@grep -E '^moved |^inserted |^bank output|^nets rerouted|^antenna rounds|^\[INFO DRT-0199\]' $(PART_DIR)/logs/5_5_sram.log || true

# The banks clocked ahead of their read-data capture registers
clock-part: sram-part
	@$(STAGE) $(PART_DIR)/5_6_clock.odb $(PART_DIR)/logs/5_6_clock.log \
	    $(PART_DIR)/5_5_sram.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/bank_clock_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/bank_clock_part.tcl && \
	        env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/bank_clock_part.tcl'
	@grep -E '^bank clocks|^  u_histogram|^gate |^nets rerouted|^antenna rounds|^\[INFO DRT-0199\]' $(PART_DIR)/logs/5_6_clock.log || true

# A third repair round: pair 0's gate, clocked earlier, leaves its enable
# 0.17 ns short at the slow corner
eco3-part: clock-part
	@$(STAGE) $(PART_DIR)/5_7_eco.odb $(PART_DIR)/logs/5_7_eco.log \
	    $(PART_DIR)/5_6_clock.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/eco_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_FROM=5_6_clock ECO_TO=5_7_eco ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl && \
	        env $(PART_ENV) ECO_FROM=5_6_clock ECO_TO=5_7_eco $(OPENROAD) $(FLOW_DIR)/scripts/eco_part.tcl'
	@grep -E '^eco |^\[INFO DRT-0199\]|^timing summary|^worst|^tns' $(PART_DIR)/logs/5_7_eco.log || true

# Drivers that the repair rounds leave over their capacitance limit: two
# data nets came out at 315 and 332 fF against 300 at the slow corner.
cap-part: eco3-part
	@$(STAGE) $(PART_DIR)/5_8_cap.odb $(PART_DIR)/logs/5_8_cap.log \
	    $(PART_DIR)/5_7_eco.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/extracted.tcl \
	    $(FLOW_DIR)/scripts/cap_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/cap_part.tcl && \
	        env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/cap_part.tcl'
	@grep -E '^capacitance|^drivers resized|^nets rerouted|^antenna rounds|^\[INFO DRT-0199\]' $(PART_DIR)/logs/5_8_cap.log || true

# Register clock spread and antenna margin on the routed partition: a
# buffer ahead of the earliest registers' gate, diodes at the gate pins
# within 10% of a required antenna ratio.
margin-part: cap-part
	@$(STAGE) $(PART_DIR)/5_9_margin.odb $(PART_DIR)/logs/5_9_margin.log \
	    $(PART_DIR)/5_8_cap.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/extracted.tcl \
	    $(FLOW_DIR)/scripts/clock_plan.tcl $(FLOW_DIR)/scripts/antenna_diodes.tcl $(FLOW_DIR)/scripts/margin_part.tcl -- \
	    sh -c 'env $(PART_ENV) ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/scripts/margin_part.tcl && \
	        env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/margin_part.tcl'
	@grep -E '^removed |^tree buffers removed|^register clock spread|^spread|^margin |^nets rerouted|^antenna rounds|^\[INFO DRT-0199\]' $(PART_DIR)/logs/5_9_margin.log || true

# ================================================================== final

final-part: margin-part
	@$(STAGE) $(PART_DIR)/6_final.odb $(PART_DIR)/logs/6_final.log \
	    $(PART_DIR)/5_9_margin.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/extracted.tcl $(FLOW_DIR)/scripts/final_part.tcl -- \
	    env $(PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/final_part.tcl
	@$(COUNT_UNAPPROVED) --top hpb_part --macro 'RM_IHPSG13_*' $(PART_DIR)/6_final.v
	@sed -n '/^timing summary/,/^end of summary/p' $(PART_DIR)/logs/6_final.log | grep -E '^(timing|worst|tns|  cells)'

# The stream reads the DEF with LEF paths counted from the DEF's folder, so
# the technology file is generated there.
PART_LYT = $(PART_DIR)/hpb_part.lyt
PART_GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

gds-part: final-part
	@$(STAGE) $(PART_DIR)/6_final.gds $(PART_DIR)/logs/6_gds.log \
	    $(PART_DIR)/6_final.def $(FLOW_DIR)/scripts/gds_part.sh $(PART_GDS_INPUTS) -- \
	    env PART_DIR=$(PART_DIR) PART_LYT=$(PART_LYT) PART_GDS_INPUTS="$(PART_GDS_INPUTS)" \
	    SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    $(FLOW_DIR)/scripts/gds_part.sh
