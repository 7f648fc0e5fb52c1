# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ------------------------------------------------------------------

# Included after the flow and checks files, whose paths it uses. Every
# target here reads finished files under build/ and never starts a flow
# stage, so a missing input is an error that names it.

HANDOFF_DIR ?= $(HPB_ROOT)/build/handoff
HANDOFF_TMP ?= $(HPB_ROOT)/build/handoff_tmp
HANDOFF_RUN ?=

# The hand-off SDC serves both grades through CORE_PERIOD. Its own timing
# sessions judge the specification's grade.
HANDOFF_PERIOD ?= $(CHECK_PERIOD)
HANDOFF      = env CORE_PERIOD=$(HANDOFF_PERIOD) $(PYTHON) $(HPB_ROOT)/scripts/handoff.py
HANDOFF_SDC  = $(PYTHON) $(HPB_ROOT)/scripts/handoff_sdc.py
HANDOFF_GDS  = $(KLAYOUT_PYTHON) $(HPB_ROOT)/scripts/handoff.py

.PHONY: handoff test-handoff compare-views test-compare-views

# ================================================================== corners and modes

HANDOFF_ROLES  = slow typ fast
HANDOFF_MODES  = func shift

HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ  = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SRAM_slow   = slow_1p08V_125C
HANDOFF_SRAM_typ    = typ_1p20V_25C
HANDOFF_SRAM_fast   = fast_1p32V_m55C

# ================================================================== levels

HANDOFF_LEVELS = hpb_part hpb_top
HANDOFF_MACROS = 'RM_IHPSG13_*' hpb_part

handoff_db_hpb_part      = $(HPB_ROOT)/build/hpb_part/6_final.odb
handoff_gds_hpb_part     = $(HPB_ROOT)/build/hpb_part/6_final.gds
handoff_views_hpb_part   = $(HPB_ROOT)/build/hpb_part/views
handoff_signoff_hpb_part = $(PART_SIGNOFF)
handoff_sdc_hpb_part     = $(HPB_ROOT)/flow/constraints/hpb_part.sdc
handoff_groups_hpb_part  = queue {q_*} drain {dr_*}

handoff_db_hpb_top       = $(HPB_ROOT)/build/hpb_top/6_final.odb
handoff_gds_hpb_top      = $(HPB_ROOT)/build/hpb_top/6_final.gds
handoff_views_hpb_top    = $(HPB_ROOT)/build/hpb_top/views
handoff_signoff_hpb_top  = $(TOP_SIGNOFF)
handoff_sdc_hpb_top      = $(HPB_ROOT)/flow/constraints/hpb_top.sdc
handoff_groups_hpb_top   = lane {ev0_* ev1_*} readout {ro_*}

# Liberty of a level's contents at one corner: ROLE. The top's own
# sessions read the partition by the flow's views, as its sign-off does.
handoff_stdcell          = $(CHECK_KIT)/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(1)).lib
handoff_liberty_hpb_part = $(call handoff_stdcell,$(1)) $(CHECK_SRAMS)/lib/$(BANK_SRAM)_$(HANDOFF_SRAM_$(1)).lib
handoff_liberty_hpb_top  = $(call handoff_stdcell,$(1)) $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_$(HANDOFF_SRAM_$(1)).lib \
                           $(handoff_views_hpb_part)/hpb_part_$(1).lib

handoff_spef = $(handoff_signoff_$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef

# Liberty of the flat top at one corner: ROLE
handoff_flat_liberty = $(call handoff_stdcell,$(1)) $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_$(HANDOFF_SRAM_$(1)).lib \
                       $(CHECK_SRAMS)/lib/$(BANK_SRAM)_$(HANDOFF_SRAM_$(1)).lib

HANDOFF_INPUTS = $(CELLS_DIR)/approved_cells.txt $(CELLS_DIR)/dont_use_cells.txt $(CELLS_DIR)/clock_tree_cells.txt \
    $(CLOCK_CELLS_LIBERTY) \
    $(foreach level,$(HANDOFF_LEVELS), \
        $(handoff_db_$(level)) $(handoff_gds_$(level)) $(handoff_views_$(level))/$(level).lef \
        $(handoff_signoff_$(level))/layout/final.v $(handoff_sdc_$(level)) \
        $(foreach role,$(HANDOFF_ROLES), \
            $(handoff_views_$(level))/$(level)_$(role).lib $(call handoff_spef,$(level),$(role)) \
            $(call handoff_liberty_$(level),$(role))))

# ================================================================== Liberty views

# The partition's view is written from its own netlist, the top's from
# the flat netlists of both levels, so that paths through the partitions
# (the scan chains) count. Each interface lists a clock, the inputs and
# the outputs whose registers' arrival the view gives as the clock tree
# path.
handoff_load_hpb_part       = level
handoff_load_hpb_top        = flat
handoff_interfaces_hpb_part = clk_core {q_valid q_data[*] dr_ready} {q_ready dr_valid dr_data[*]}
handoff_interfaces_hpb_top  = clk_core {ev0_valid ev0_data[*] ev1_valid ev1_data[*]} {ev0_ready ev1_ready} \
                              clk_rd {ro_ready} {ro_valid ro_data[*] ro_last}

HANDOFF_FIGURES   = $(HPB_ROOT)/flow/scripts/view_figures.tcl
HANDOFF_TIME_ONCE = $(HPB_ROOT)/scripts/time_once.sdc
HANDOFF_LIBERTY   = env CORE_PERIOD=$(HANDOFF_PERIOD) $(PYTHON) $(HPB_ROOT)/scripts/handoff_liberty.py

handoff_view_role_hpb_part = --liberty $(1)="$(call handoff_liberty_hpb_part,$(1))" --spef $(1)=$(call handoff_spef,hpb_part,$(1))
handoff_view_role_hpb_top  = --liberty $(1)="$(call handoff_flat_liberty,$(1))" --flat-corner $(1)=$(HANDOFF_CORNER_$(1)) \
                             --top-spef $(1)=$(call handoff_spef,hpb_top,$(1)) --part-spef $(1)=$(call handoff_spef,hpb_part,$(1))
handoff_view_flat_hpb_part =
handoff_view_flat_hpb_top  = --flat-part $(FLAT_PART) --instances "$(FLAT_INSTANCES)" --time-once $(HANDOFF_TIME_ONCE) \
                             --top-netlist $(handoff_signoff_hpb_top)/layout/final.v \
                             --part-netlist $(handoff_signoff_hpb_part)/layout/final.v

handoff_view_sources_hpb_part = $(handoff_signoff_hpb_part)
handoff_view_sources_hpb_top  = $(handoff_signoff_hpb_top) and $(handoff_signoff_hpb_part)

# Hand-off views of one mode: LEVEL,MODE
handoff_view_names = $(foreach role,$(HANDOFF_ROLES),$(1)_$(2)_$(role).lib)

# ================================================================== steps

# handoff_netlist LEVEL
# Three netlists from the final database, then the logical one against
# the sign-off netlist that the parasitics and the SDC check were read on.
define handoff_netlist
@mkdir -p $(HANDOFF_TMP)/$(1)
@env HANDOFF_LEVEL=$(1) HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_OUT=$(HANDOFF_TMP)/$(1) \
    HANDOFF_LIBERTY="$(call handoff_liberty_$(1),slow)" \
    openroad -no_init -threads 1 -exit $(HPB_ROOT)/scripts/handoff_netlist.tcl \
    >$(HANDOFF_TMP)/$(1)/netlist.log 2>&1 || { tail -5 $(HANDOFF_TMP)/$(1)/netlist.log; exit 1; }
@grep -E '^$(1): ' $(HANDOFF_TMP)/$(1)/netlist.log
@$(HANDOFF) match --top $(1) --signoff $(handoff_signoff_$(1))/layout/final.v \
    --netlist $(HANDOFF_TMP)/$(1)/$(1).v --physical $(HANDOFF_TMP)/$(1)/physical_cells.txt
endef

# handoff_timing LEVEL,MODES,ROLES,WORK: options of the timing sessions
handoff_timing = --level $(1) --sdc $(handoff_sdc_$(1)) --netlist $(handoff_signoff_$(1))/layout/final.v \
    --groups "$(handoff_groups_$(1))" --modes $(2) --work $(4) \
    $(foreach role,$(3),--corner $(role) --liberty $(role)="$(call handoff_liberty_$(1),$(role))" \
        --spef $(role)=$(call handoff_spef,$(1),$(role)))

# handoff_generate LEVEL,MODE,WORK,COMMIT,RUN
define handoff_generate
@$(HANDOFF_SDC) --sdc $(handoff_sdc_$(1)) --level $(1) --mode $(2) \
    $(foreach role,$(HANDOFF_ROLES),--arrival $(role)=$(3)/$(1)_$(role)_$(2)_project.txt) \
    --origin "commit $$(cat $(4)), run $(5)" --views $(call handoff_view_names,$(1),$(2)) --out $(3)/$(1)_$(2).sdc
endef

# handoff_views LEVEL
define handoff_views
@$(HANDOFF_LIBERTY) --level $(1) --load $(handoff_load_$(1)) --netlist $(handoff_signoff_$(1))/layout/final.v \
    --modes $(HANDOFF_MODES) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_TMP)/sdc/$(1)_$(mode).sdc) \
    $(foreach role,$(HANDOFF_ROLES),--corner $(role) --stdcell $(role)=$(call handoff_stdcell,$(role)) \
        $(call handoff_view_role_$(1),$(role))) \
    $(handoff_view_flat_$(1)) --interfaces "$(handoff_interfaces_$(1))" --figures-script $(HANDOFF_FIGURES) \
    --origin "commit $$(cat $(HANDOFF_TMP)/commit.txt), run $(HANDOFF_RUN)" \
    --work $(HANDOFF_TMP)/liberty/work --out $(HANDOFF_TMP)/liberty --report $(HANDOFF_TMP)/liberty/$(1)_liberty_corrections.txt
endef

# handoff_package LEVEL
define handoff_package
@$(HANDOFF) package --root $(HPB_ROOT) --dest $(HANDOFF_TMP)/package/$(1) --commit-file $(HANDOFF_TMP)/commit.txt \
    --run "$(HANDOFF_RUN)" \
    --file $(handoff_gds_$(1))=$(1).gds \
    --file $(handoff_views_$(1))/$(1).lef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),--file "$(HANDOFF_TMP)/liberty/$(1)_$(mode)_$(role).lib=$(1)_$(mode)_$(role).lib=scripts/handoff_liberty.py for $(1)_$(mode).sdc from $(handoff_view_sources_$(1))")) \
    --file "$(HANDOFF_TMP)/liberty/$(1)_liberty_corrections.txt=$(1)_liberty_corrections.txt=scripts/handoff_liberty.py" \
    $(foreach name,$(1).v $(1)_physical.v $(1)_pg.v,--file "$(HANDOFF_TMP)/$(1)/$(name)=$(name)=$(handoff_db_$(1))") \
    $(foreach role,$(HANDOFF_ROLES),--file $(call handoff_spef,$(1),$(role))=$(1)_$(role).spef) \
    $(foreach mode,$(HANDOFF_MODES),--file "$(HANDOFF_TMP)/sdc/$(1)_$(mode).sdc=$(1)_$(mode).sdc=$(handoff_sdc_$(1))") \
    --file "$(HANDOFF_TMP)/$(1)/$(1)_cells.txt=$(1)_cells.txt=$(1)_physical.v" \
    --file "$(HANDOFF_TMP)/all_levels_cells.txt=all_levels_cells.txt=hpb_top_physical.v and hpb_part_physical.v"
endef

# ================================================================== hand-off

handoff:
	@if [ -z "$(strip $(HANDOFF_RUN))" ]; then \
	    echo "handoff: HANDOFF_RUN is empty; name the run, as in make handoff HANDOFF_RUN=trial"; exit 1; fi
	@$(HANDOFF) inputs $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF_TMP)/hpb_part $(HANDOFF_TMP)/hpb_top $(HANDOFF_TMP)/sdc $(HANDOFF_TMP)/cells $(HANDOFF_TMP)/package \
	    $(HANDOFF_TMP)/liberty
	@mkdir -p $(HANDOFF_TMP)/sdc
	@$(HANDOFF) commit --root $(HPB_ROOT) --out $(HANDOFF_TMP)/commit.txt
	@echo "==== netlists"
	$(call handoff_netlist,hpb_part)
	$(call handoff_netlist,hpb_top)
	@echo "==== GDS"
	@$(HANDOFF_GDS) gds --gds $(handoff_gds_hpb_part) --top hpb_part --netlist $(HANDOFF_TMP)/hpb_part/hpb_part.v \
	    $(addprefix --macro ,$(HANDOFF_MACROS))
	@$(HANDOFF_GDS) gds --gds $(handoff_gds_hpb_top) --top hpb_top --netlist $(HANDOFF_TMP)/hpb_top/hpb_top.v \
	    --inner hpb_part=$(HANDOFF_TMP)/hpb_part/hpb_part.v --same-as hpb_part=$(handoff_gds_hpb_part) \
	    $(addprefix --macro ,$(HANDOFF_MACROS))
	@echo "==== clock arrival under the project's SDC"
	@$(HANDOFF) measure $(call handoff_timing,hpb_part,$(HANDOFF_MODES),$(HANDOFF_ROLES),$(HANDOFF_TMP)/sdc)
	@$(HANDOFF) measure $(call handoff_timing,hpb_top,$(HANDOFF_MODES),$(HANDOFF_ROLES),$(HANDOFF_TMP)/sdc)
	@echo "==== hand-off SDC"
	$(call handoff_generate,hpb_part,func,$(HANDOFF_TMP)/sdc,$(HANDOFF_TMP)/commit.txt,$(HANDOFF_RUN))
	$(call handoff_generate,hpb_part,shift,$(HANDOFF_TMP)/sdc,$(HANDOFF_TMP)/commit.txt,$(HANDOFF_RUN))
	$(call handoff_generate,hpb_top,func,$(HANDOFF_TMP)/sdc,$(HANDOFF_TMP)/commit.txt,$(HANDOFF_RUN))
	$(call handoff_generate,hpb_top,shift,$(HANDOFF_TMP)/sdc,$(HANDOFF_TMP)/commit.txt,$(HANDOFF_RUN))
	@$(HANDOFF) check $(call handoff_timing,hpb_part,$(HANDOFF_MODES),$(HANDOFF_ROLES),$(HANDOFF_TMP)/sdc) \
	    $(foreach mode,$(HANDOFF_MODES),--generated $(mode)=$(HANDOFF_TMP)/sdc/hpb_part_$(mode).sdc) \
	    --report $(HANDOFF_TMP)/sdc/sdc_check_hpb_part.txt
	@$(HANDOFF) check $(call handoff_timing,hpb_top,$(HANDOFF_MODES),$(HANDOFF_ROLES),$(HANDOFF_TMP)/sdc) \
	    $(foreach mode,$(HANDOFF_MODES),--generated $(mode)=$(HANDOFF_TMP)/sdc/hpb_top_$(mode).sdc) \
	    --report $(HANDOFF_TMP)/sdc/sdc_check_hpb_top.txt
	@echo "==== Liberty views"
	$(call handoff_views,hpb_part)
	$(call handoff_views,hpb_top)
	@echo "==== approved cells"
	@$(HANDOFF) cells --part hpb_part --top hpb_top $(addprefix --macro ,$(HANDOFF_MACROS)) \
	    --part-netlist $(HANDOFF_TMP)/hpb_part/hpb_part_physical.v --top-netlist $(HANDOFF_TMP)/hpb_top/hpb_top_physical.v \
	    --flow-cells $(CELLS_DIR) --derive $(HANDOFF_TMP)/cells --commit-file $(HANDOFF_TMP)/commit.txt --run "$(HANDOFF_RUN)" \
	    --part-db $(handoff_db_hpb_part) --top-db $(handoff_db_hpb_top) \
	    --part-physical $(HANDOFF_TMP)/hpb_part/physical_cells.txt --top-physical $(HANDOFF_TMP)/hpb_top/physical_cells.txt \
	    --part-out $(HANDOFF_TMP)/hpb_part/hpb_part_cells.txt --top-out $(HANDOFF_TMP)/hpb_top/hpb_top_cells.txt \
	    --all-out $(HANDOFF_TMP)/all_levels_cells.txt \
	    --part-clocks $(CLOCK_PORTS_hpb_part) --top-clocks $(CLOCK_PORTS_hpb_top) \
	    $(addprefix --clock-liberty ,$(CLOCK_CELLS_LIBERTY))
	@echo "==== package"
	$(call handoff_package,hpb_part)
	$(call handoff_package,hpb_top)
	@# Both levels replace the previous hand-off together, and only once
	@# every check has passed, so a failed run leaves the last one whole.
	@mkdir -p $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_DIR)/hpb_part $(HANDOFF_DIR)/hpb_top $(HANDOFF_DIR)/view_comparison.txt \
	    $(HANDOFF_DIR)/view_comparison_raw.txt
	@mv $(HANDOFF_TMP)/package/hpb_part $(HANDOFF_TMP)/package/hpb_top $(HANDOFF_DIR)/
	@cp $(HANDOFF_TMP)/sdc/sdc_check_hpb_part.txt $(HANDOFF_TMP)/sdc/sdc_check_hpb_top.txt $(HANDOFF_DIR)/
	@echo "handoff: $(HANDOFF_DIR)/hpb_part and $(HANDOFF_DIR)/hpb_top written, run $(HANDOFF_RUN)"

# ================================================================== failure tests

# The SDC check must fail on a hand-off SDC of the partition whose slow
# clk_core arrival is 0.2 ns off. The GDS check must fail on the top's GDS
# without its coordinate tables and on a partition GDS without its banks
# beside the top, and the netlist match on a partition netlist with one
# buffer resized.
HANDOFF_TEST = $(HANDOFF_TMP)/test

test-handoff:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)
	@$(HANDOFF) commit --root $(HPB_ROOT) --out $(HANDOFF_TEST)/commit.txt
	@$(HANDOFF) inputs $(HANDOFF_INPUTS)
	@$(HANDOFF) measure $(call handoff_timing,hpb_part,func,$(HANDOFF_ROLES),$(HANDOFF_TEST))
	$(call handoff_generate,hpb_part,func,$(HANDOFF_TEST),$(HANDOFF_TEST)/commit.txt,test-handoff)
	@$(HANDOFF) move-arrival --sdc $(HANDOFF_TEST)/hpb_part_func.sdc --corner slow --clock clk_core --by 0.2 \
	    --out $(HANDOFF_TEST)/hpb_part_func_moved.sdc
	@if $(HANDOFF) check $(call handoff_timing,hpb_part,func,slow,$(HANDOFF_TEST)) \
	        --generated func=$(HANDOFF_TEST)/hpb_part_func_moved.sdc --report $(HANDOFF_TEST)/sdc_check.txt \
	        >$(HANDOFF_TEST)/check.log 2>&1; then \
	    cat $(HANDOFF_TEST)/check.log; echo "the SDC check passed a moved arrival"; exit 1; fi
	@cat $(HANDOFF_TEST)/sdc_check.txt
	@grep -qE '^sdc_check hpb_part: FAIL' $(HANDOFF_TEST)/sdc_check.txt
	@grep -qE '^slow +func +queue +in +setup .* FAIL$$' $(HANDOFF_TEST)/sdc_check.txt
	@echo "the SDC check failed on the moved arrival, as expected"
	@$(HANDOFF_GDS) drop-cell --gds $(handoff_gds_hpb_top) --cell $(TABLE_SRAM) --out $(HANDOFF_TEST)/no_tables.gds
	@if $(HANDOFF_GDS) gds --gds $(HANDOFF_TEST)/no_tables.gds --top hpb_top \
	        --netlist $(handoff_signoff_hpb_top)/layout/final.v $(addprefix --macro ,$(HANDOFF_MACROS)) \
	        >$(HANDOFF_TEST)/gds.log 2>&1; then \
	    cat $(HANDOFF_TEST)/gds.log; echo "the GDS check passed a GDS without its tables"; exit 1; fi
	@cat $(HANDOFF_TEST)/gds.log
	@grep -q 'hpb_top holds 0 instances of $(TABLE_SRAM), the netlist 4' $(HANDOFF_TEST)/gds.log
	@echo "the GDS check failed on the GDS without its tables, as expected"
	@$(HANDOFF_GDS) drop-cell --gds $(handoff_gds_hpb_part) --cell $(BANK_SRAM) --out $(HANDOFF_TEST)/no_banks.gds
	@if $(HANDOFF_GDS) gds --gds $(handoff_gds_hpb_top) --top hpb_top --same-as hpb_part=$(HANDOFF_TEST)/no_banks.gds \
	        --netlist $(handoff_signoff_hpb_top)/layout/final.v $(addprefix --macro ,$(HANDOFF_MACROS)) \
	        >$(HANDOFF_TEST)/gds_banks.log 2>&1; then \
	    cat $(HANDOFF_TEST)/gds_banks.log; echo "the GDS check passed a partition GDS without its banks"; exit 1; fi
	@cat $(HANDOFF_TEST)/gds_banks.log
	@grep -q 'instances of $(BANK_SRAM): merged 4, own 0' $(HANDOFF_TEST)/gds_banks.log
	@echo "the GDS check failed on the partition GDS without its banks, as expected"
	@sed '0,/^ sg13g2_buf_1 /s// sg13g2_buf_2 /' $(handoff_signoff_hpb_part)/layout/final.v >$(HANDOFF_TEST)/resized.v
	@: >$(HANDOFF_TEST)/no_physical_cells.txt
	@if $(HANDOFF) match --top hpb_part --signoff $(handoff_signoff_hpb_part)/layout/final.v \
	        --netlist $(HANDOFF_TEST)/resized.v --physical $(HANDOFF_TEST)/no_physical_cells.txt \
	        >$(HANDOFF_TEST)/match.log 2>&1; then \
	    cat $(HANDOFF_TEST)/match.log; echo "the netlist match passed a resized buffer"; exit 1; fi
	@cat $(HANDOFF_TEST)/match.log
	@grep -q 'differ in 2 instances' $(HANDOFF_TEST)/match.log
	@echo "the netlist match failed on the resized buffer, as expected"

# ================================================================== view comparison

# The hand-off Liberty views, each as one cell, against the flat netlists
# at every corner and mode, under the hand-off SDC and again with twice
# its output load and twice the measured transition at every data input.
# Every group must be timed in its mode on both sides. The raw views are
# timed against the same flat netlists, for the table of their optimism
# before correction.
VIEW_ROLES = $(HANDOFF_ROLES)
VIEW_MODES = $(HANDOFF_MODES)

view_groups_hpb_part_func  = $(handoff_groups_hpb_part) reset {rst_core_n}
view_groups_hpb_part_shift = $(handoff_groups_hpb_part) reset {rst_core_n} scan {scan_in* scan_out*}
view_groups_hpb_top_func   = $(handoff_groups_hpb_top) reset {rst_core_n rst_rd_n}
view_groups_hpb_top_shift  = $(handoff_groups_hpb_top) reset {rst_core_n rst_rd_n} scan {scan_in* scan_out*}

# The top's SDC drops the removal check of its asynchronous resets.
VIEW_UNTIMED = hpb_top:reset:in:hold

# The hand-off compared, the raw views that its corrections were measured
# on, and the folders of the sessions and the reports. Each can be pointed
# at another build, so that a finished hand-off is compared without
# writing into it.
VIEW_HANDOFF ?= $(HANDOFF_DIR)
VIEW_RAW     ?= $(HANDOFF_TMP)/liberty/work
VIEW_WORK    ?= $(HANDOFF_TMP)/views
VIEW_OUT     ?= $(HANDOFF_DIR)

# compare_views HANDOFF,WORK,OUT,OPTIONS
define compare_views
env CORE_PERIOD=$(HANDOFF_PERIOD) $(PYTHON) $(HPB_ROOT)/scripts/compare_views.py --handoff $(1) --raw $(VIEW_RAW) --top hpb_top --part hpb_part \
    --top-netlist $(handoff_signoff_hpb_top)/layout/final.v --part-netlist $(handoff_signoff_hpb_part)/layout/final.v \
    --instances "$(FLAT_INSTANCES)" --time-once $(HANDOFF_TIME_ONCE) \
    $(foreach role,$(HANDOFF_ROLES),--corner $(role)=$(HANDOFF_CORNER_$(role)) \
        --stdcell $(role)=$(call handoff_stdcell,$(role)) \
        --flat-liberty $(role)="$(call handoff_flat_liberty,$(role))" \
        --part-liberty $(role)="$(call handoff_liberty_hpb_part,$(role))" \
        --top-spef $(role)=$(call handoff_spef,hpb_top,$(role)) --part-spef $(role)=$(call handoff_spef,hpb_part,$(role))) \
    $(foreach mode,$(HANDOFF_MODES),--top-groups $(mode)="$(view_groups_hpb_top_$(mode))" \
        --part-groups $(mode)="$(view_groups_hpb_part_$(mode))") \
    $(addprefix --untimed ,$(VIEW_UNTIMED)) --work $(2) --out $(3).txt --raw-out $(3)_raw.txt $(4)
endef

compare-views:
	@mkdir -p $(VIEW_WORK) $(VIEW_OUT)
	@$(call compare_views,$(VIEW_HANDOFF),$(VIEW_WORK),$(VIEW_OUT)/view_comparison,--roles $(VIEW_ROLES) --modes $(VIEW_MODES))

# The partition's slow func view with the setup of dr_ready lowered by
# 0.1 ns must fail, on the drain input group and on the port, at the
# hand-off condition. The port reads 90 to 105 ps optimistic, since an
# input table may be left a few ps pessimistic there (5 ps on the layout
# of run W14). The same view with
# the clock-to-output tables of dr_valid flattened at the hand-off load
# must pass the hand-off condition and fail the doubled one on the drain
# outputs. A flat load without the timing update between its parasitic
# reads must fail the wire check of the partitions.
VIEW_TEST = $(HANDOFF_TMP)/views_test

# view_test_copy NAME: the partition's hand-off in VIEW_TEST/NAME, its slow
# func view to be replaced
define view_test_copy
@mkdir -p $(VIEW_TEST)/$(1)/hpb_part
@for file in $(VIEW_HANDOFF)/hpb_part/*; do ln -s $$file $(VIEW_TEST)/$(1)/hpb_part/; done
@rm $(VIEW_TEST)/$(1)/hpb_part/hpb_part_func_slow.lib
endef

test-compare-views:
	@rm -rf $(VIEW_TEST)
	@mkdir -p $(VIEW_TEST)/work
	$(call view_test_copy,lowered)
	@$(PYTHON) $(CHECK_CASES)/lower_constraint.py --pin dr_ready --by 0.1 $(VIEW_HANDOFF)/hpb_part/hpb_part_func_slow.lib \
	    $(VIEW_TEST)/lowered/hpb_part/hpb_part_func_slow.lib
	@if $(call compare_views,$(VIEW_TEST)/lowered,$(VIEW_TEST)/work,$(VIEW_TEST)/lowered,--levels hpb_part --roles slow --modes func) \
	        >$(VIEW_TEST)/lowered.log 2>&1; then \
	    cat $(VIEW_TEST)/lowered.log; echo "compare_views passed a view with a lowered setup"; exit 1; fi
	@grep -E '^(hand-off|doubled|compare_views|  hpb_part)' $(VIEW_TEST)/lowered.log
	@grep -qE '^hand-off +slow +func +drain +in +setup +1 .* FAIL$$' $(VIEW_TEST)/lowered.log
	@test "$$(grep -cE '^hand-off .* FAIL$$' $(VIEW_TEST)/lowered.log)" = 1
	@grep -qE '^  hpb_part hand-off slow func dr_ready setup: .* (9[0-9]|10[0-5])\.[0-9] ps optimistic$$' $(VIEW_TEST)/lowered.log
	@grep -qE '^compare_views: FAIL, [0-9]+ of [0-9]+ rows optimistic$$' $(VIEW_TEST)/lowered.log
	@echo "compare_views failed on the lowered setup, as expected"
	$(call view_test_copy,flattened)
	@$(PYTHON) $(CHECK_CASES)/flatten_load.py --pin dr_valid --load 0.010 $(VIEW_HANDOFF)/hpb_part/hpb_part_func_slow.lib \
	    $(VIEW_TEST)/flattened/hpb_part/hpb_part_func_slow.lib
	@if $(call compare_views,$(VIEW_TEST)/flattened,$(VIEW_TEST)/work,$(VIEW_TEST)/flattened,--levels hpb_part --roles slow --modes func) \
	        >$(VIEW_TEST)/flattened.log 2>&1; then \
	    cat $(VIEW_TEST)/flattened.log; echo "compare_views passed a view with a flattened load table"; exit 1; fi
	@grep -E '^(hand-off|doubled) .* drain +out|^compare_views' $(VIEW_TEST)/flattened.log
	@if grep -qE '^hand-off .* FAIL$$' $(VIEW_TEST)/flattened.log; then \
	    echo "the flattened load table failed at the hand-off load, where it is unchanged"; exit 1; fi
	@grep -qE '^doubled +slow +func +drain +out +setup +33 .* FAIL$$' $(VIEW_TEST)/flattened.log
	@grep -qE '^compare_views: FAIL, [0-9]+ of [0-9]+ rows optimistic$$' $(VIEW_TEST)/flattened.log
	@echo "compare_views failed on the flattened load table at the doubled condition only, as expected"
	@if $(call compare_views,$(VIEW_HANDOFF),$(VIEW_TEST)/work,$(VIEW_TEST)/wires,--levels hpb_top \
	        --roles slow --modes func --time-once $(CHECK_CASES)/flat_no_update.sdc) >$(VIEW_TEST)/wires.log 2>&1; then \
	    cat $(VIEW_TEST)/wires.log; echo "compare_views passed a flat load with doubled partition wires"; exit 1; fi
	@tail -1 $(VIEW_TEST)/wires.log
	@grep -qE '^compare_views: u_part0 holds [0-9.]+ pF of wire in the flat load, its parasitics file [0-9.]+ pF' \
	    $(VIEW_TEST)/wires.log
	@echo "compare_views failed on the doubled partition wires, as expected"
