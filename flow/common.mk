# ------------------------------------------------------------------
# common.mk
# ORFS settings shared by both levels
# ------------------------------------------------------------------

HPB_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HPB_CELLS ?= $(HPB_ROOT)/build/cells
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM  = ihp-sg13g2
export NUM_CORES = 4

# ================================================================== cells

# The approved list is derived from the installed Liberty by
# scripts/approved_cells.py; every removed cell is barred from mapping and
# from every repair step.
export DONT_USE_CELLS = $(file < $(HPB_CELLS)/dont_use_cells.txt)

# ================================================================== corners

STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(HPB_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(HPB_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(HPB_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HPB_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# ================================================================== synthesis

# The stock ABC script maps for delay and gives slow logic on this kit;
# the area script met the clock with fewer cells.
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8000
export SYNTH_HIERARCHICAL      = 0
export REMOVE_ABC_BUFFERS      = 1
export SKIP_REPORT_METRICS     = 1

# ================================================================== layout

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.05
