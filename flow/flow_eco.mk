# ------------------------------------------------------------------
# flow_eco.mk
# Antenna repair of the released partition, and its merged top
# ------------------------------------------------------------------

# Included after the partition and top flow files, whose paths and stage
# runner it uses. The release databases stay as they are; the repair and
# the top's merged GDS are written beside them.

ECO_PART_DIR := $(BUILD_DIR)/hpb_part_eco
ECO_TOP_DIR  := $(BUILD_DIR)/hpb_top_eco
ECO_PART_VIEWS = $(ECO_PART_DIR)/views

ECO_PART_ENV = HPB_LEVEL=hpb_part HPB_BUILD=$(ECO_PART_DIR) HPB_SDC=$(PART_SDC) \
               HPB_MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist HPB_CELLS=$(CELLS_DIR) \
               MAX_ROUTING_LAYER=Metal5 MIN_ROUTING_LAYER=Metal2 ECO_START=$(PART_DIR)/6_final.odb

.PHONY: antenna-part gds-part-eco views-part-eco gds-top-eco

# ================================================================== partition

antenna-part: final-part
	@$(STAGE) $(ECO_PART_DIR)/6_final.odb $(ECO_PART_DIR)/logs/7_antenna.log \
	    $(PART_DIR)/6_final.odb $(PART_SDC) $(PART_BACK_SETUP) $(FLOW_DIR)/scripts/extracted.tcl \
	    $(FLOW_DIR)/scripts/antenna_eco_part.tcl -- \
	    env $(ECO_PART_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/antenna_eco_part.tcl
	@grep -E '^jumper |^instances unchanged|^\[INFO DRT-0199\]|^timing summary|^worst|^tns' $(ECO_PART_DIR)/logs/7_antenna.log || true
	@$(COUNT_UNAPPROVED) --top hpb_part --macro 'RM_IHPSG13_*' $(ECO_PART_DIR)/6_final.v

gds-part-eco: antenna-part
	@$(STAGE) $(ECO_PART_DIR)/6_final.gds $(ECO_PART_DIR)/logs/6_gds.log \
	    $(ECO_PART_DIR)/6_final.def $(FLOW_DIR)/scripts/gds_part.sh $(PART_GDS_INPUTS) -- \
	    env PART_DIR=$(ECO_PART_DIR) PART_LYT=$(ECO_PART_DIR)/hpb_part.lyt PART_GDS_INPUTS="$(PART_GDS_INPUTS)" \
	    SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	    $(FLOW_DIR)/scripts/gds_part.sh

# Abstract and timing views of the repaired partition, for the top's
# sign-off and the hand-off
views-part-eco: antenna-part
	@$(MAKE) --no-print-directory views-part PART_PLACED=$(ECO_PART_DIR)/6_final.odb \
	    PART_SPEF=$(ECO_PART_DIR)/6_final PART_VIEWS=$(ECO_PART_VIEWS)

# ================================================================== top

# The top's DEF is the release's. It is streamed again with the repaired
# partition merged; the stream reads LEF paths from the DEF's folder, so
# the DEF is linked there.
ECO_TOP_GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                     $(TABLE_SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                     $(ECO_PART_DIR)/6_final.gds

gds-top-eco: gds-top gds-part-eco
	@mkdir -p $(ECO_TOP_DIR)
	@ln -sfn $(TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.def
	@$(STAGE) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/logs/6_gds.log \
	    $(TOP_DIR)/6_final.def $(TOP_SCRIPTS)/gds_top.sh $(TOP_SCRIPTS)/gds_top.py $(ECO_TOP_GDS_INPUTS) -- \
	    env TOP_DIR=$(ECO_TOP_DIR) TOP_LYT=$(ECO_TOP_DIR)/hpb_top.lyt TOP_GDS_INPUTS="$(ECO_TOP_GDS_INPUTS)" \
	    TOP_LEFS="$(TABLE_SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PART_VIEWS)/hpb_part.lef" \
	    $(TOP_SCRIPTS)/gds_top.sh
