# ------------------------------------------------------------------
# pictures.mk
# Routed top picture with spine cells and clock trees
# ------------------------------------------------------------------

# The DEF is read where it lies and is never a prerequisite, so that this
# target cannot start the flow stage that writes it.

FIGURE_DIR    ?= build/pictures
FIGURE_WIDTH  ?= 460
FIGURE_PYTHON ?= $(PYTHON_EXE)
TOP_DEF       ?= build/hpb_top/6_final.def

FIGURE_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
FIGURE_TOP_LEFS = $(FIGURE_KIT_LEFS) \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                  build/hpb_part/views/hpb_part.lef

# layout_figure DEF,LEFS,PNG,LOG
define layout_figure
$(FIGURE_PYTHON) scripts/layout_figure.py $(1) $(addprefix --lef ,$(2)) --png $(3) \
    --clock clk_core --clock clk_rd --width $(FIGURE_WIDTH) >$(4) 2>&1
endef

.PHONY: picture-top test-picture-top

picture-top:
	@mkdir -p $(FIGURE_DIR)
	@$(call layout_figure,$(TOP_DEF),$(FIGURE_TOP_LEFS),$(FIGURE_DIR)/hpb_top_clock.png,$(FIGURE_DIR)/hpb_top_clock.log) || \
	    { cat $(FIGURE_DIR)/hpb_top_clock.log; exit 1; }
	@cat $(FIGURE_DIR)/hpb_top_clock.log

# ================================================================== failure test

# The small case must draw, and fail once its USE CLOCK marks are removed.
# A missing DEF must fail as well.
FIGURE_TESTS = $(FIGURE_DIR)/tests

test-picture-top:
	@mkdir -p $(FIGURE_TESTS)
	@$(call layout_figure,tests/cases/figure_clocks.def,$(FIGURE_KIT_LEFS),$(FIGURE_TESTS)/figure_clocks.png,$(FIGURE_TESTS)/figure_clocks.log) || \
	    { cat $(FIGURE_TESTS)/figure_clocks.log; echo "layout_figure failed on the small case"; exit 1; }
	@cat $(FIGURE_TESTS)/figure_clocks.log
	@sed 's/+ USE CLOCK//' tests/cases/figure_clocks.def >$(FIGURE_TESTS)/figure_no_clock.def
	@! grep -q '+ USE CLOCK' $(FIGURE_TESTS)/figure_no_clock.def
	@if $(call layout_figure,$(FIGURE_TESTS)/figure_no_clock.def,$(FIGURE_KIT_LEFS),$(FIGURE_TESTS)/figure_no_clock.png,$(FIGURE_TESTS)/figure_no_clock.log); then \
	    cat $(FIGURE_TESTS)/figure_no_clock.log; echo "layout_figure passed a DEF without clock nets"; exit 1; fi
	@cat $(FIGURE_TESTS)/figure_no_clock.log
	@grep -q '^layout_figure: no USE CLOCK net reaches port clk_core' $(FIGURE_TESTS)/figure_no_clock.log
	@if $(call layout_figure,$(FIGURE_TESTS)/missing.def,$(FIGURE_KIT_LEFS),$(FIGURE_TESTS)/missing.png,$(FIGURE_TESTS)/missing.log); then \
	    cat $(FIGURE_TESTS)/missing.log; echo "layout_figure passed a missing DEF"; exit 1; fi
	@cat $(FIGURE_TESTS)/missing.log
	@grep -q '^layout_figure: cannot run: DEF .* not found' $(FIGURE_TESTS)/missing.log
	@echo "layout_figure failed without clock nets and without a DEF, as expected"
