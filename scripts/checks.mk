# ------------------------------------------------------------------
# checks.mk
# Own sign-off checks and their failure tests
# ------------------------------------------------------------------

# Every input below can be given on make's command line. By default the
# checks read the sign-off runs of both levels. FLAT_FROM=database writes
# netlists and placement parasitics from the flow's latest databases
# instead, which serves until the levels are routed.

HPB_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_DIR  ?= $(HPB_ROOT)/build/own_checks
CHECK_CASES = $(HPB_ROOT)/tests/cases
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

CHECK_KIT   = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TABLE_SRAM  = RM_IHPSG13_1P_256x32_c2_bm_bist
BANK_SRAM   = RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: flat-timing insertion-delay hold-share-part hold-share-top ir-sum tm2-spacing-top tm2-spacing-part bank-clock
.PHONY: own-checks test-own-checks test-flat-timing test-insertion-delay test-hold-share test-ir-sum test-tm2-spacing
.PHONY: test-bank-clock excerpts test-excerpts antenna-margin test-antenna-margin clock-spread test-clock-spread
.PHONY: clock-slew test-clock-slew clock-cells test-clock-cells flat-timing-125 drive-report test-drive-report sram-inputs test-sram-inputs bank-paths

own-checks: flat-timing insertion-delay hold-share-part hold-share-top ir-sum tm2-spacing-top tm2-spacing-part bank-clock \
    clock-spread clock-slew clock-cells antenna-margin

test-own-checks: test-flat-timing test-insertion-delay test-hold-share test-ir-sum test-tm2-spacing test-bank-clock \
    test-clock-spread test-clock-slew test-clock-cells test-excerpts test-antenna-margin test-compare-views test-drive-report test-sram-inputs

# ================================================================== inputs

PART_SIGNOFF ?= $(HPB_ROOT)/build/signoff/hpb_part.full
TOP_SIGNOFF  ?= $(HPB_ROOT)/build/signoff/hpb_top.full

# Latest stage database of each level
FLOW_STAGES   = 6_final 5_2_route 5_1_groute 4_2_repair 4_1_cts 3_3_place
CHECK_PART_DB ?= $(firstword $(wildcard $(patsubst %,$(HPB_ROOT)/build/hpb_part/%.odb,$(FLOW_STAGES))))
CHECK_TOP_DB  ?= $(firstword $(wildcard $(patsubst %,$(HPB_ROOT)/build/hpb_top/%.odb,$(FLOW_STAGES))))
PART_EXPORT    = $(CHECK_DIR)/database/hpb_part.$(basename $(notdir $(CHECK_PART_DB)))
TOP_EXPORT     = $(CHECK_DIR)/database/hpb_top.$(basename $(notdir $(CHECK_TOP_DB)))

# ================================================================== grades

# The SDC takes the clk_core period of the grade in CORE_PERIOD. The checks
# judge the specification's grade (118 MHz) unless told otherwise; flat
# timing at 125 MHz has a target and a folder of its own.
CHECK_PERIOD ?= 8.47

# ================================================================== flat timing

FLAT_FROM      ?= signoff
FLAT_TOP       ?= hpb_top
FLAT_PART      ?= hpb_part
FLAT_INSTANCES ?= u_part0 u_part1 u_part2 u_part3
FLAT_SDC       ?= $(HPB_ROOT)/flow/constraints/hpb_top.sdc
FLAT_MODES     ?= func shift
FLAT_ROLES     ?= slow fast

FLAT_CORNER_slow  ?= slow_1p08V_125C
FLAT_CORNER_fast  ?= fast_1p32V_m40C
FLAT_LIBERTY_slow ?= $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib \
                     $(CHECK_SRAMS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
FLAT_LIBERTY_fast ?= $(CHECK_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib \
                     $(CHECK_SRAMS)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib

ifeq ($(FLAT_FROM),database)
FLAT_PART_NETLIST ?= $(PART_EXPORT).v
FLAT_TOP_NETLIST  ?= $(TOP_EXPORT).v
FLAT_PART_SPEF_slow ?= $(PART_EXPORT).spef
FLAT_PART_SPEF_fast ?= $(PART_EXPORT).spef
FLAT_TOP_SPEF_slow  ?= $(TOP_EXPORT).spef
FLAT_TOP_SPEF_fast  ?= $(TOP_EXPORT).spef
FLAT_INPUTS = $(PART_EXPORT).v $(TOP_EXPORT).v
else
FLAT_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PART_SPEF_slow ?= $(PART_SIGNOFF)/parasitics/$(FLAT_CORNER_slow).spef
FLAT_PART_SPEF_fast ?= $(PART_SIGNOFF)/parasitics/$(FLAT_CORNER_fast).spef
FLAT_TOP_SPEF_slow  ?= $(TOP_SIGNOFF)/parasitics/$(FLAT_CORNER_slow).spef
FLAT_TOP_SPEF_fast  ?= $(TOP_SIGNOFF)/parasitics/$(FLAT_CORNER_fast).spef
FLAT_INPUTS =
endif

# flat_session ROLE,MODE,CHECK,SDC,LOG
define flat_session
env CORE_PERIOD=$(CHECK_PERIOD) FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
    FLAT_MODE=$(2) FLAT_ROLE=$(1) FLAT_CORNER=$(FLAT_CORNER_$(1)) FLAT_CHECK=$(3) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(1)) \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_SDC="$(4)" FLAT_PATHS=$(basename $(5)) \
    INSERTION_CLOCK=$(INSERTION_CLOCK) INSERTION_LIMIT=$(INSERTION_LIMIT) \
    sta -no_init -exit $(HPB_ROOT)/scripts/flat_timing.tcl >$(5) 2>&1
endef

# Lines of a session's log that carry its result
FLAT_RESULT      = grep -E '^(setup|hold) |^  [0-9]+ loaded drivers|^  (setup|hold) +failing|^flat_timing|^Error'
INSERTION_RESULT = grep -E '^(clk_|level|top |u_part[0-9] |latest|earliest|  +[0-9.-]+ ns|insertion_delay)|^Error'

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@echo "flat timing from $(FLAT_FROM): $(FLAT_TOP_NETLIST) and $(FLAT_PART_NETLIST)"
	@echo "check  corner mode       WNS (ns)       TNS (ns)    failing  verdict"
	@status=0; \
	$(foreach role,$(FLAT_ROLES),$(foreach mode,$(FLAT_MODES), \
	    $(call flat_session,$(role),$(mode),slack,$(FLAT_SDC),$(CHECK_DIR)/flat_$(role)_$(mode).log) || status=1; \
	    $(FLAT_RESULT) $(CHECK_DIR)/flat_$(role)_$(mode).log || status=1;)) \
	exit $$status

# ================================================================== insertion delay

INSERTION_CLOCK ?= clk_core
INSERTION_LIMIT ?= 5.1

flat-timing-125:
	@$(MAKE) --no-print-directory flat-timing CHECK_PERIOD=8.00 CHECK_DIR=$(CHECK_DIR)/grade_125

insertion-delay: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call flat_session,slow,func,insertion,$(FLAT_SDC),$(CHECK_DIR)/insertion_delay.log) || status=1; \
	    $(INSERTION_RESULT) $(CHECK_DIR)/insertion_delay.log || status=1; exit $$status

# ================================================================== bank clocks

BANK_CORNERS          ?= slow typ fast
BANK_SPEF_NAME_slow   ?= slow_1p08V_125C
BANK_SPEF_NAME_typ    ?= typ_1p20V_25C
BANK_SPEF_NAME_fast   ?= fast_1p32V_m40C
BANK_LIBERTY_slow     ?= $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAMS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
BANK_LIBERTY_typ      ?= $(CHECK_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECK_SRAMS)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib
BANK_LIBERTY_fast     ?= $(CHECK_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_SRAMS)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib

# bank_session CORNER,EXTRA,LOG
define bank_session
env CORE_PERIOD=$(CHECK_PERIOD) BANK_CORNER=$(1) BANK_NETLIST=$(PART_SIGNOFF)/layout/final.v \
    BANK_SPEF=$(PART_SIGNOFF)/parasitics/$(BANK_SPEF_NAME_$(1)).spef \
    BANK_LIBERTY="$(BANK_LIBERTY_$(1))" BANK_SDC=$(HPB_ROOT)/flow/constraints/hpb_part.sdc BANK_EXTRA=$(2) \
    sta -no_init -exit $(HPB_ROOT)/scripts/bank_clock.tcl >$(3) 2>&1
endef

bank-clock:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(BANK_CORNERS), \
	    $(call bank_session,$(corner),,$(CHECK_DIR)/bank_clock_$(corner).log) || status=1; \
	    grep -E '^bank|^  |^Error' $(CHECK_DIR)/bank_clock_$(corner).log || status=1;) \
	exit $$status

# ================================================================== register clock spread

CLOCK_SPREAD_LIMIT   ?= 0.5
CLOCK_SPREAD_LIBERTY ?= $(BANK_LIBERTY_slow)
CLOCK_SPREAD_RESULT   = grep -E '^(register|  |earliest|latest|clock_spread)|^Error'

# clock_spread EXTRA,LOG
define clock_spread
env CORE_PERIOD=$(CHECK_PERIOD) SPREAD_NETLIST=$(PART_SIGNOFF)/layout/final.v SPREAD_SPEF=$(PART_SIGNOFF)/parasitics/$(BANK_SPEF_NAME_slow).spef \
    SPREAD_LIBERTY="$(CLOCK_SPREAD_LIBERTY)" SPREAD_SDC=$(HPB_ROOT)/flow/constraints/hpb_part.sdc \
    SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) SPREAD_EXTRA=$(1) \
    sta -no_init -exit $(HPB_ROOT)/scripts/clock_spread.tcl >$(2) 2>&1
endef

clock-spread:
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call clock_spread,,$(CHECK_DIR)/clock_spread.log) || status=1; \
	    $(CLOCK_SPREAD_RESULT) $(CHECK_DIR)/clock_spread.log || status=1; exit $$status

# ================================================================== clock slew

# Slew at every clock network pin of the partition, and of the top timed
# flat through its four partitions, at each corner in the func mode. The
# partition alone takes its clk_core from the SDC's driving cell, while the
# flat top gives the partition's root buffer its real drive and wire.
CLOCK_SLEW_TYP     ?= 0.150
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_TOP_LIBERTY_slow ?= $(FLAT_LIBERTY_slow)
CLOCK_SLEW_TOP_LIBERTY_typ  ?= $(CHECK_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib \
                               $(CHECK_SRAMS)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib
CLOCK_SLEW_TOP_LIBERTY_fast ?= $(FLAT_LIBERTY_fast)
CLOCK_SLEW_RESULT = grep -E '^(SDC|worst|clock_slew)|^  (typical|Liberty|SDC|no)[ :]|^Error'

# clock_slew_part CORNER,EXTRA,LOG
define clock_slew_part
env CORE_PERIOD=$(CHECK_PERIOD) SLEW_LEVEL=hpb_part SLEW_CORNER=$(BANK_SPEF_NAME_$(1)) SLEW_ROLE=$(1) \
    SLEW_NETLIST=$(PART_SIGNOFF)/layout/final.v SLEW_SPEF=$(PART_SIGNOFF)/parasitics/$(BANK_SPEF_NAME_$(1)).spef \
    SLEW_LIBERTY="$(BANK_LIBERTY_$(1))" SLEW_SDC=$(HPB_ROOT)/flow/constraints/hpb_part.sdc \
    SLEW_TYP_LIMIT=$(CLOCK_SLEW_TYP) SLEW_EXTRA=$(2) \
    sta -no_init -exit $(HPB_ROOT)/scripts/clock_slew.tcl >$(3) 2>&1
endef

# clock_slew_top CORNER,LOG
define clock_slew_top
env CORE_PERIOD=$(CHECK_PERIOD) SLEW_LEVEL=hpb_top SLEW_CORNER=$(BANK_SPEF_NAME_$(1)) SLEW_ROLE=$(1) \
    SLEW_NETLIST="$(PART_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" \
    SLEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(BANK_SPEF_NAME_$(1)).spef \
    SLEW_PART_SPEF=$(PART_SIGNOFF)/parasitics/$(BANK_SPEF_NAME_$(1)).spef SLEW_INSTANCES="$(FLAT_INSTANCES)" \
    SLEW_LIBERTY="$(CLOCK_SLEW_TOP_LIBERTY_$(1))" SLEW_SDC=$(HPB_ROOT)/flow/constraints/hpb_top.sdc \
    SLEW_TYP_LIMIT=$(CLOCK_SLEW_TYP) \
    sta -no_init -exit $(HPB_ROOT)/scripts/clock_slew.tcl >$(2) 2>&1
endef

clock-slew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(CLOCK_SLEW_CORNERS), \
	    $(call clock_slew_part,$(corner),,$(CHECK_DIR)/clock_slew_part_$(corner).log) || status=1; \
	    $(CLOCK_SLEW_RESULT) $(CHECK_DIR)/clock_slew_part_$(corner).log || status=1; \
	    $(call clock_slew_top,$(corner),$(CHECK_DIR)/clock_slew_top_$(corner).log) || status=1; \
	    $(CLOCK_SLEW_RESULT) $(CHECK_DIR)/clock_slew_top_$(corner).log || status=1;) \
	exit $$status

# ================================================================== clock-tree cells

# Every cell met on the way from a clock port through tree cells and clock
# gates to the register, SRAM and partition clock pins must be a listed tree
# cell or the clock gate. At the top, the partitions' clock pins end the walk.
CLOCK_CELLS_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(CHECK_SRAMS)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib \
                      $(CHECK_SRAMS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
CLOCK_PORTS_hpb_part = clk_core
CLOCK_PORTS_hpb_top  = clk_core clk_rd
CLOCK_CELLS = $(PYTHON) $(HPB_ROOT)/scripts/clock_cells.py --tree-cells $(CELLS_DIR)/clock_tree_cells.txt \
    $(addprefix --liberty ,$(CLOCK_CELLS_LIBERTY))
CLOCK_CELLS_hpb_part = $(CLOCK_CELLS) --level hpb_part $(addprefix --clock ,$(CLOCK_PORTS_hpb_part))
CLOCK_CELLS_hpb_top  = $(CLOCK_CELLS) --level hpb_top $(addprefix --clock ,$(CLOCK_PORTS_hpb_top)) \
    --block hpb_part=clk_core

CLOCK_CELLS_PART_NETLIST ?= $(PART_DIR)/6_final.v
CLOCK_CELLS_TOP_NETLIST  ?= $(TOP_DIR)/6_final.v

clock-cells:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(CLOCK_CELLS_hpb_part) --out $(CHECK_DIR)/clock_cells_part.txt $(CLOCK_CELLS_PART_NETLIST) || status=1; \
	$(CLOCK_CELLS_hpb_top) --out $(CHECK_DIR)/clock_cells_top.txt $(CLOCK_CELLS_TOP_NETLIST) || status=1; \
	exit $$status

# ================================================================== hold buffers

HOLD_PART_DB ?= $(CHECK_PART_DB)
HOLD_TOP_DB  ?= $(CHECK_TOP_DB)
HOLD_NAMES   ?= hold*
HOLD_LIMIT   ?= 10

# hold_share DATABASE,LOG
define hold_share
env HOLD_DB=$(1) HOLD_NAMES="$(HOLD_NAMES)" HOLD_LIMIT=$(HOLD_LIMIT) \
    openroad -no_init -threads 1 -exit $(HPB_ROOT)/scripts/hold_share.tcl >$(2) 2>&1 || status=1; \
    grep -E '^(hold share|  |hold_share)|^Error' $(2) || status=1; exit $$status
endef

hold-share-part:
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call hold_share,$(HOLD_PART_DB),$(CHECK_DIR)/hold_share_part.log)

hold-share-top:
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call hold_share,$(HOLD_TOP_DB),$(CHECK_DIR)/hold_share_top.log)

# ================================================================== drive on near-critical paths

# Cells by drive on every setup path within a tenth of the period, from the
# 125 MHz sign-off runs of both levels. It is a report: it fails only when it
# cannot run.
DRIVE_SHARE        ?= 0.10
DRIVE_PERIOD       ?= 8.00
DRIVE_PART_SIGNOFF ?= $(HPB_ROOT)/build/signoff/hpb_part_125.full
DRIVE_TOP_SIGNOFF  ?= $(HPB_ROOT)/build/signoff/hpb_top_125.full
DRIVE_TOP_LIBERTY  ?= $(FLAT_LIBERTY_slow) $(HPB_ROOT)/build/hpb_part/views/hpb_part_slow.lib
DRIVE_RESULT        = grep -E '^(drive|paths|  +[0-9 ]|Error)'

# drive_session LEVEL,SIGNOFF,SDC,LIBERTY,LOG
define drive_session
env CORE_PERIOD=$(DRIVE_PERIOD) DRIVE_LEVEL=$(1) DRIVE_NETLIST=$(2)/layout/final.v \
    DRIVE_SPEF=$(2)/parasitics/$(BANK_SPEF_NAME_slow).spef DRIVE_SDC=$(3) DRIVE_LIBERTY="$(4)" \
    DRIVE_SHARE=$(DRIVE_SHARE) sta -no_init -exit $(HPB_ROOT)/scripts/drive_report.tcl >$(5) 2>&1
endef

drive-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call drive_session,hpb_part,$(DRIVE_PART_SIGNOFF),$(HPB_ROOT)/flow/constraints/hpb_part.sdc,$(BANK_LIBERTY_slow),$(CHECK_DIR)/drive_part.log) || status=1; \
	grep -q '^drive_report hpb_part: done' $(CHECK_DIR)/drive_part.log || status=1; $(DRIVE_RESULT) $(CHECK_DIR)/drive_part.log; \
	$(call drive_session,hpb_top,$(DRIVE_TOP_SIGNOFF),$(HPB_ROOT)/flow/constraints/hpb_top.sdc,$(DRIVE_TOP_LIBERTY),$(CHECK_DIR)/drive_top.log) || status=1; \
	grep -q '^drive_report hpb_top: done' $(CHECK_DIR)/drive_top.log || status=1; $(DRIVE_RESULT) $(CHECK_DIR)/drive_top.log; \
	exit $$status

# A missing parasitics file must stop the report.
test-drive-report:
	@mkdir -p $(CHECK_DIR)/tests/drive
	@if $(call drive_session,hpb_part,$(CHECK_DIR)/tests/drive,$(HPB_ROOT)/flow/constraints/hpb_part.sdc,$(BANK_LIBERTY_slow),$(CHECK_DIR)/tests/drive_report.log); then \
	    echo "drive_report passed without its inputs"; exit 1; fi
	@grep -E 'drive_report: cannot read' $(CHECK_DIR)/tests/drive_report.log
	@echo "drive_report failed on missing inputs, as expected"

# ================================================================== bank SRAM paths

# Worst setup (slow) and hold (fast) slack of every bank pin group and of the
# read-data capture registers, from the sign-off runs of both grades.
SRAM_INPUTS = $(PYTHON) $(HPB_ROOT)/scripts/sram_inputs.py

sram-inputs:
	@$(SRAM_INPUTS) --signoff $(HPB_ROOT)/build/signoff/hpb_part_125.full
	@$(SRAM_INPUTS) --signoff $(PART_SIGNOFF)

# A run folder without timing tables must stop the listing.
test-sram-inputs:
	@mkdir -p $(CHECK_DIR)/tests/sram_inputs
	@if $(SRAM_INPUTS) --signoff $(CHECK_DIR)/tests/sram_inputs >$(CHECK_DIR)/tests/sram_inputs.log 2>&1; then \
	    echo "sram_inputs passed without timing tables"; exit 1; fi
	@grep -E '^sram_inputs: .*sta.tsv is missing$$' $(CHECK_DIR)/tests/sram_inputs.log
	@echo "sram_inputs failed on a run folder without timing tables, as expected"

# ================================================================== bank paths of a stage

# Bank clock leads and SRAM path slacks on one partition stage database, with
# estimated wires, to judge the bank clocks before routing.
BANK_STAGE ?= 4_1_cts

bank-paths:
	@env $(PART_ENV) HPB_ROOT=$(HPB_ROOT) BANK_STAGE=$(BANK_STAGE) \
	    openroad -no_init -threads 4 -exit $(HPB_ROOT)/scripts/bank_paths.tcl 2>&1 | grep -v '^\[WARNING'

# ================================================================== IR drop

IR_PART_REPORT ?= $(PART_SIGNOFF)/report.json
IR_TOP_REPORT  ?= $(TOP_SIGNOFF)/report.json
IR_RAILS       ?= VDD VSS
IR_LIMIT       ?= 3.0

ir-sum:
	@python3 $(HPB_ROOT)/scripts/ir_sum.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT) \
	    --rails $(IR_RAILS) --limit $(IR_LIMIT)

# ================================================================== TopMetal2 spacing

# The final GDS of each level, or a DEF of its latest database until then
TM2_TOP_LAYOUT  ?= $(firstword $(wildcard $(HPB_ROOT)/build/hpb_top/6_final.gds) $(TOP_EXPORT).def)
TM2_PART_LAYOUT ?= $(firstword $(wildcard $(HPB_ROOT)/build/hpb_part/6_final.gds) $(PART_EXPORT).def)
TM2_LEFS ?= $(CHECK_KIT)/lef/sg13g2_tech.lef $(CHECK_KIT)/lef/sg13g2_stdcell.lef \
            $(CHECK_SRAMS)/lef/$(TABLE_SRAM).lef $(CHECK_SRAMS)/lef/$(BANK_SRAM).lef \
            $(HPB_ROOT)/build/hpb_part/views/hpb_part.lef
TM2_MAP  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# tm2_spacing LAYOUT,CELL,LOG
define tm2_spacing
$(KLAYOUT_PYTHON) $(HPB_ROOT)/scripts/tm2_spacing.py $(1) --top $(2) $(addprefix --lef ,$(TM2_LEFS)) --map $(TM2_MAP) >$(3) 2>&1 || status=1; \
    grep -E '^(TopMetal2|  |tm2_spacing)' $(3) || status=1; exit $$status
endef

tm2-spacing-top: $(TM2_TOP_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call tm2_spacing,$(TM2_TOP_LAYOUT),hpb_top,$(CHECK_DIR)/tm2_spacing_top.log)

tm2-spacing-part: $(TM2_PART_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call tm2_spacing,$(TM2_PART_LAYOUT),hpb_part,$(CHECK_DIR)/tm2_spacing_part.log)

# ================================================================== antenna margin

# Every net of each level's routed database keeps ANTENNA_MARGIN percent
# below each required ratio that check_antennas computes. At the top the
# partition's pins count through the antenna areas of its LEF.
ANTENNA_MARGIN   ?= 10
ANTENNA_PART_DB  ?= $(HPB_ROOT)/build/hpb_part/6_final.odb
ANTENNA_TOP_DB   ?= $(HPB_ROOT)/build/hpb_top/6_final.odb
ANTENNA_PART_LEF ?= $(HPB_ROOT)/build/hpb_part/views/hpb_part.lef
ANTENNA_THREADS  ?= 2
ANTENNA_TIMEOUT  ?= 600
ANTENNA_CHECK     = python3 $(HPB_ROOT)/scripts/antenna_margin.py --margin $(ANTENNA_MARGIN)

# antenna_ratios DATABASE,PARTITION,STEM
define antenna_ratios
env ANTENNA_DB=$(1) ANTENNA_PARTITION=$(2) ANTENNA_REPORT=$(3).rpt ANTENNA_NETS=$(3).nets \
    timeout $(ANTENNA_TIMEOUT) openroad -no_init -threads $(ANTENNA_THREADS) -exit $(HPB_ROOT)/scripts/antenna_margin.tcl \
    >$(3).log 2>&1 || { tail -5 $(3).log; echo "antenna_margin: cannot run, see $(3).log"; false; }
endef

ANTENNA_PART = $(CHECK_DIR)/antenna_margin_part
ANTENNA_TOP  = $(CHECK_DIR)/antenna_margin_top

antenna-margin:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(ANTENNA_PART).* $(ANTENNA_TOP).*
	@status=0; \
	{ $(call antenna_ratios,$(ANTENNA_PART_DB),,$(ANTENNA_PART)) && \
	  $(ANTENNA_CHECK) --level hpb_part --report $(ANTENNA_PART).rpt --nets $(ANTENNA_PART).nets \
	      --table $(ANTENNA_PART).table >$(ANTENNA_PART).txt; } || status=1; \
	cat $(ANTENNA_PART).txt 2>/dev/null || true; \
	{ $(call antenna_ratios,$(ANTENNA_TOP_DB),hpb_part,$(ANTENNA_TOP)) && \
	  $(ANTENNA_CHECK) --level hpb_top --report $(ANTENNA_TOP).rpt --nets $(ANTENNA_TOP).nets \
	      --table $(ANTENNA_TOP).table --partition hpb_part --lef $(ANTENNA_PART_LEF) >$(ANTENNA_TOP).txt; } || status=1; \
	cat $(ANTENNA_TOP).txt 2>/dev/null || true; \
	exit $$status

# ================================================================== report excerpts

# The excerpts under runs/ are cut from the sign-off runs, the final flow
# logs and the last flat timing run in CHECK_DIR. They are written to a
# scratch folder first, so a failure leaves runs/ as it was.
EXCERPT_DIR      ?= $(HPB_ROOT)/runs/excerpts
EXCERPT_TMP       = $(CHECK_DIR)/excerpts
EXCERPT_PART_LOG ?= $(HPB_ROOT)/build/hpb_part/logs/6_final.log
EXCERPT_TOP_LOG  ?= $(HPB_ROOT)/build/hpb_top/logs/6_final.log
EXCERPTS          = python3 $(HPB_ROOT)/scripts/report_excerpts.py

excerpts:
	@rm -rf $(EXCERPT_TMP)
	@$(EXCERPTS) signoff --level $(FLAT_PART) --signoff $(PART_SIGNOFF) --flow-log $(EXCERPT_PART_LOG) --out $(EXCERPT_TMP)
	@$(EXCERPTS) signoff --level $(FLAT_TOP) --signoff $(TOP_SIGNOFF) --flow-log $(EXCERPT_TOP_LOG) --out $(EXCERPT_TMP)
	@$(EXCERPTS) flat --checks $(CHECK_DIR) --roles $(FLAT_ROLES) --modes $(FLAT_MODES) --out $(EXCERPT_TMP)
	@$(EXCERPTS) signoff --level hpb_part_125 --signoff $(HPB_ROOT)/build/signoff/hpb_part_125.full --flow-log $(EXCERPT_PART_LOG) --out $(EXCERPT_TMP)
	@$(EXCERPTS) signoff --level hpb_top_125 --signoff $(HPB_ROOT)/build/signoff/hpb_top_125.full --flow-log $(EXCERPT_TOP_LOG) --out $(EXCERPT_TMP)
	@$(EXCERPTS) flat --checks $(CHECK_DIR)/grade_125 --roles $(FLAT_ROLES) --modes $(FLAT_MODES) --name flat_125 --out $(EXCERPT_TMP)
	@mkdir -p $(EXCERPT_DIR)
	@cp $(EXCERPT_TMP)/*.txt $(EXCERPT_DIR)/
	@echo "excerpts: $$(ls $(EXCERPT_TMP)/*.txt | wc -l) files copied to $(EXCERPT_DIR)"

# ================================================================== database exports

# Netlist without physical cells, placement parasitics at the slow corner's
# wire values and a DEF, from one stage database.
define export_database
@mkdir -p $(dir $(2))
@printf '%s\n' \
    'read_db $(1)' \
    'foreach library {$(FLAT_LIBERTY_slow)} { read_liberty $$library }' \
    'source $(CHECK_KIT)/setRC.tcl' \
    'set physical {}' \
    'foreach library [[ord::get_db] getLibs] {' \
    '    foreach master [$$library getMasters] {' \
    '        set signals [lmap pin [$$master getMTerms] {expr {[$$pin getSigType] in {POWER GROUND} ? [continue] : 1}}]' \
    '        if {![llength $$signals]} { lappend physical [$$master getName] }' \
    '    }' \
    '}' \
    'write_verilog -remove_cells $$physical $(2).v' \
    'write_def $(2).def' \
    'estimate_parasitics -placement -spef_file $(2).spef' >$(2).tcl
@openroad -no_init -threads 3 -exit $(2).tcl >$(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@echo "exported $(1) to $(2).v, .spef and .def"
endef

$(PART_EXPORT).v $(PART_EXPORT).spef $(PART_EXPORT).def &: $(CHECK_PART_DB)
	$(call export_database,$(CHECK_PART_DB),$(PART_EXPORT))

$(TOP_EXPORT).v $(TOP_EXPORT).spef $(TOP_EXPORT).def &: $(CHECK_TOP_DB)
	$(call export_database,$(CHECK_TOP_DB),$(TOP_EXPORT))

# ================================================================== failure tests

# Each check must be seen to fail on a bad input.

# A full period of uncertainty on clk_core must fail setup and hold.
test-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)/tests
	@if $(call flat_session,slow,func,slack,$(FLAT_SDC) $(CHECK_CASES)/flat_timing_uncertain.sdc,$(CHECK_DIR)/tests/flat_timing.log); then \
	    echo "flat_timing passed a full period of uncertainty"; exit 1; fi
	@$(FLAT_RESULT) $(CHECK_DIR)/tests/flat_timing.log
	@grep -qE '^setup .* FAIL$$' $(CHECK_DIR)/tests/flat_timing.log
	@grep -qE '^hold .* FAIL$$' $(CHECK_DIR)/tests/flat_timing.log
	@echo "flat_timing failed on the bad constraints, as expected"

# A source latency above the limit must fail every sink.
test-insertion-delay: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)/tests
	@if $(call flat_session,slow,func,insertion,$(FLAT_SDC) $(CHECK_CASES)/insertion_late_source.sdc,$(CHECK_DIR)/tests/insertion_delay.log); then \
	    echo "insertion_delay passed a late clock source"; exit 1; fi
	@$(INSERTION_RESULT) $(CHECK_DIR)/tests/insertion_delay.log
	@grep -qE '^insertion_delay: FAIL$$' $(CHECK_DIR)/tests/insertion_delay.log
	@grep -qE ': ([0-9]+) sinks, .*, \1 over$$' $(CHECK_DIR)/tests/insertion_delay.log
	@echo "insertion_delay failed on the late clock source, as expected"

# The partition's database with delay cells added past the limit
test-hold-share:
	@mkdir -p $(CHECK_DIR)/tests
	@env HOLD_DB=$(HOLD_PART_DB) HOLD_BAD_DB=$(CHECK_DIR)/tests/hold_flood.odb HOLD_LIMIT=$(HOLD_LIMIT) \
	    openroad -no_init -threads 1 -exit $(CHECK_CASES)/hold_flood.tcl >$(CHECK_DIR)/tests/hold_flood.log 2>&1 || \
	    { tail -5 $(CHECK_DIR)/tests/hold_flood.log; exit 1; }
	@if env HOLD_DB=$(CHECK_DIR)/tests/hold_flood.odb HOLD_NAMES="$(HOLD_NAMES)" HOLD_LIMIT=$(HOLD_LIMIT) \
	        openroad -no_init -threads 1 -exit $(HPB_ROOT)/scripts/hold_share.tcl >$(CHECK_DIR)/tests/hold_share.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/hold_share.log; echo "hold_share passed a flooded database"; exit 1; fi
	@grep -E '^(hold share|  |hold_share)' $(CHECK_DIR)/tests/hold_share.log
	@grep -qE '^hold_share .*: FAIL$$' $(CHECK_DIR)/tests/hold_share.log
	@echo "hold_share failed on the flooded database, as expected"

# A sum over the limit, and a report without the figure
test-ir-sum:
	@mkdir -p $(CHECK_DIR)/tests
	@if python3 $(HPB_ROOT)/scripts/ir_sum.py --part $(CHECK_CASES)/ir_report_high.json \
	        --top $(CHECK_CASES)/ir_report_high.json --limit $(IR_LIMIT) >$(CHECK_DIR)/tests/ir_sum_high.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/ir_sum_high.log; echo "ir_sum passed a sum over the limit"; exit 1; fi
	@cat $(CHECK_DIR)/tests/ir_sum_high.log
	@grep -qE '^VDD .* FAIL$$' $(CHECK_DIR)/tests/ir_sum_high.log
	@if python3 $(HPB_ROOT)/scripts/ir_sum.py --part $(CHECK_CASES)/ir_report_missing.json \
	        --top $(CHECK_CASES)/ir_report_high.json --limit $(IR_LIMIT) >$(CHECK_DIR)/tests/ir_sum_missing.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/ir_sum_missing.log; echo "ir_sum passed a report without the figure"; exit 1; fi
	@cat $(CHECK_DIR)/tests/ir_sum_missing.log
	@grep -q '^ir_sum: cannot run' $(CHECK_DIR)/tests/ir_sum_missing.log
	@echo "ir_sum failed on both bad reports, as expected"

# Two wide straps 4 um apart over 200 um; the short and the narrow pairs
# beside them are within the rule.
test-tm2-spacing:
	@mkdir -p $(CHECK_DIR)/tests
	@if $(KLAYOUT_PYTHON) $(HPB_ROOT)/scripts/tm2_spacing.py $(CHECK_CASES)/tm2_close_straps.def \
	        --lef $(CHECK_KIT)/lef/sg13g2_tech.lef --map $(TM2_MAP) >$(CHECK_DIR)/tests/tm2_spacing.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/tm2_spacing.log; echo "tm2_spacing passed straps 4 um apart"; exit 1; fi
	@cat $(CHECK_DIR)/tests/tm2_spacing.log
	@grep -qE '^tm2_spacing .*: close pairs 1 .*worst spacing 4.000 um: FAIL$$' $(CHECK_DIR)/tests/tm2_spacing.log
	@echo "tm2_spacing failed on the close straps, as expected"

# Pair 1's bank 0, clocked 0.5 ns later, must fail
test-bank-clock:
	@mkdir -p $(CHECK_DIR)/tests
	@if $(call bank_session,slow,$(CHECK_CASES)/bank_clock_late.tcl,$(CHECK_DIR)/tests/bank_clock.log); then \
	    cat $(CHECK_DIR)/tests/bank_clock.log; echo "bank_clock passed a bank clocked 0.5 ns late"; exit 1; fi
	@grep -E '^bank|^  ' $(CHECK_DIR)/tests/bank_clock.log
	@grep -qE 'g_pair\[1\]\.g_bank\[0\]\.u_ram/u_macro .* FAIL$$' $(CHECK_DIR)/tests/bank_clock.log || \
	    { echo "pair 1 bank 0 did not fail"; exit 1; }
	@echo "bank_clock failed on the late bank, as expected"

# The 32 dr_data registers clocked 0.6 ns late must fail with one of them
# as the latest pin, and a clock buffer that passes no clock must fail.
test-clock-spread:
	@mkdir -p $(CHECK_DIR)/tests
	@if $(call clock_spread,$(CHECK_CASES)/clock_spread_late.tcl,$(CHECK_DIR)/tests/clock_spread_late.log); then \
	    cat $(CHECK_DIR)/tests/clock_spread_late.log; echo "clock_spread passed registers clocked 0.6 ns late"; exit 1; fi
	@$(CLOCK_SPREAD_RESULT) $(CHECK_DIR)/tests/clock_spread_late.log
	@grep -qE '^clock_spread: [0-9.]+ ns over [0-9]+ register clock pins, .*: FAIL$$' $(CHECK_DIR)/tests/clock_spread_late.log
	@grep -qE '^latest +[0-9.]+ ns +u_drain/output_data\[[0-9]+\][^ ]*/CLK$$' $(CHECK_DIR)/tests/clock_spread_late.log || \
	    { echo "the latest pin is not a dr_data register"; exit 1; }
	@if $(call clock_spread,$(CHECK_CASES)/clock_spread_unclocked.tcl,$(CHECK_DIR)/tests/clock_spread_unclocked.log); then \
	    cat $(CHECK_DIR)/tests/clock_spread_unclocked.log; echo "clock_spread passed registers without a clock"; exit 1; fi
	@$(CLOCK_SPREAD_RESULT) $(CHECK_DIR)/tests/clock_spread_unclocked.log
	@grep -qE '^  no clock arrival at u_drain/output_data\[0\]' $(CHECK_DIR)/tests/clock_spread_unclocked.log
	@grep -qE '^clock_spread: FAIL, [0-9]+ register clock pins without an arrival$$' $(CHECK_DIR)/tests/clock_spread_unclocked.log
	@echo "clock_spread failed on the late and the unclocked registers, as expected"

# The leaf buffer of the dr_data[0] register made weak must fail at
# typical with that register named, the same buffer disabled must fail with
# the register unclocked, and a clock path limit of 0.1 ns must fail.
test-clock-slew:
	@mkdir -p $(CHECK_DIR)/tests
	@if $(call clock_slew_part,typ,$(CHECK_CASES)/clock_slew_weak_leaf.tcl,$(CHECK_DIR)/tests/clock_slew_weak_leaf.log); then \
	    cat $(CHECK_DIR)/tests/clock_slew_weak_leaf.log; echo "clock_slew passed a weak leaf buffer"; exit 1; fi
	@$(CLOCK_SLEW_RESULT) $(CHECK_DIR)/tests/clock_slew_weak_leaf.log
	@grep -qE '^  typical +0\.[0-9]+ ns over 0\.150 ns  u_drain/output_data\[0\][^ ]*/CLK$$' \
	    $(CHECK_DIR)/tests/clock_slew_weak_leaf.log || { echo "the dr_data[0] register was not named"; exit 1; }
	@grep -qE '^clock_slew hpb_part typ_1p20V_25C: FAIL, [0-9]+ over the typical limit; ' \
	    $(CHECK_DIR)/tests/clock_slew_weak_leaf.log
	@if $(call clock_slew_part,typ,$(CHECK_CASES)/clock_slew_unclocked.tcl,$(CHECK_DIR)/tests/clock_slew_unclocked.log); then \
	    cat $(CHECK_DIR)/tests/clock_slew_unclocked.log; echo "clock_slew passed registers without a clock"; exit 1; fi
	@$(CLOCK_SLEW_RESULT) $(CHECK_DIR)/tests/clock_slew_unclocked.log
	@grep -qE '^  no clock at u_drain/output_data\[0\][^ ]*/CLK$$' $(CHECK_DIR)/tests/clock_slew_unclocked.log || \
	    { echo "the dr_data[0] register was not named"; exit 1; }
	@grep -qE '^clock_slew hpb_part typ_1p20V_25C: FAIL, [0-9]+ register clock pins without a clock; ' \
	    $(CHECK_DIR)/tests/clock_slew_unclocked.log
	@if $(call clock_slew_part,typ,$(CHECK_CASES)/clock_slew_sdc_limit.tcl,$(CHECK_DIR)/tests/clock_slew_sdc_limit.log); then \
	    cat $(CHECK_DIR)/tests/clock_slew_sdc_limit.log; echo "clock_slew passed a clock path limit of 0.1 ns"; exit 1; fi
	@$(CLOCK_SLEW_RESULT) $(CHECK_DIR)/tests/clock_slew_sdc_limit.log
	@grep -qE '^  SDC +0\.[0-9]+ ns over 0\.1000 ns  ' $(CHECK_DIR)/tests/clock_slew_sdc_limit.log
	@grep -qE '^clock_slew hpb_part typ_1p20V_25C: FAIL, [0-9]+ over the SDC limit; ' \
	    $(CHECK_DIR)/tests/clock_slew_sdc_limit.log
	@echo "clock_slew failed on the weak and the disabled leaf buffer and on the clock path limit, as expected"

# A drive-1 buffer on the clk_core trunk and a delay cell on the clk_rd
# branch must fail by name, the same level without them must pass, and a
# missing clock port and a master without Liberty must stop the check.
CLOCK_CELLS_CASE = $(CLOCK_CELLS) --level clock_case --clock clk_core --clock clk_rd
CLOCK_CELLS_TEST = $(CLOCK_CELLS_CASE) --block hpb_part=clk_core

test-clock-cells: cells
	@mkdir -p $(CHECK_DIR)/tests
	@if $(CLOCK_CELLS_TEST) $(CHECK_CASES)/clock_cells_bad.v >$(CHECK_DIR)/tests/clock_cells_bad.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/clock_cells_bad.log; echo "clock_cells passed a drive-1 buffer and a delay cell"; exit 1; fi
	@grep -E '^(breach|unclassified|clock_cells)' $(CHECK_DIR)/tests/clock_cells_bad.log
	@grep -qE '^breach clk_core u_leaf sg13g2_buf_1 A net trunk_clock: buffer outside the clock-tree list$$' \
	    $(CHECK_DIR)/tests/clock_cells_bad.log || { echo "the drive-1 buffer was not named"; exit 1; }
	@grep -qE '^breach clk_rd u_read_delay sg13g2_dlygate4sd3_1 A net read_clock_late: delay cell outside the clock-tree list$$' \
	    $(CHECK_DIR)/tests/clock_cells_bad.log || { echo "the delay cell was not named"; exit 1; }
	@grep -qE '^clock_cells clock_case: FAIL, 2 breaches; ' $(CHECK_DIR)/tests/clock_cells_bad.log
	@$(CLOCK_CELLS_TEST) $(CHECK_CASES)/clock_cells_good.v >$(CHECK_DIR)/tests/clock_cells_good.log 2>&1 || \
	    { cat $(CHECK_DIR)/tests/clock_cells_good.log; echo "clock_cells failed the level without them"; exit 1; }
	@tail -1 $(CHECK_DIR)/tests/clock_cells_good.log
	@grep -qE '^clock_cells clock_case: PASS, clk_core 4 cells, 5 sinks; clk_rd 2 cells, 1 sink; 0 breaches$$' \
	    $(CHECK_DIR)/tests/clock_cells_good.log
	@if $(CLOCK_CELLS_TEST) --clock clk_test $(CHECK_CASES)/clock_cells_good.v >$(CHECK_DIR)/tests/clock_cells_port.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/clock_cells_port.log; echo "clock_cells passed without the clock port clk_test"; exit 1; fi
	@cat $(CHECK_DIR)/tests/clock_cells_port.log
	@grep -qE '^clock_cells clock_case: cannot run, no port clk_test$$' $(CHECK_DIR)/tests/clock_cells_port.log
	@if $(CLOCK_CELLS_CASE) $(CHECK_CASES)/clock_cells_good.v >$(CHECK_DIR)/tests/clock_cells_block.log 2>&1; then \
	    cat $(CHECK_DIR)/tests/clock_cells_block.log; echo "clock_cells passed a master without Liberty"; exit 1; fi
	@grep -E '^(unclassified|clock_cells)' $(CHECK_DIR)/tests/clock_cells_block.log
	@grep -qE '^unclassified clk_core u_part0 hpb_part clk_core net trunk_clock: no Liberty cell for the master$$' \
	    $(CHECK_DIR)/tests/clock_cells_block.log
	@echo "clock_cells failed on the drive-1 buffer, the delay cell, the missing port and the unknown master, and passed the clean level, as expected"

# A copy of the partition's database with a 170 um wire on a probe buffer,
# the top's ratios read against a LEF whose q_valid has lost its gate area,
# and a partition report cut after 5,000 nets must each fail.
ANTENNA_TEST = $(CHECK_DIR)/tests/antenna

test-antenna-margin:
	@rm -rf $(ANTENNA_TEST)
	@mkdir -p $(ANTENNA_TEST)
	@env ANTENNA_DB=$(ANTENNA_PART_DB) ANTENNA_BAD_DB=$(ANTENNA_TEST)/long_wire.odb \
	    openroad -no_init -threads 1 -exit $(CHECK_CASES)/antenna_long_wire.tcl >$(ANTENNA_TEST)/long_wire_db.log 2>&1 || \
	    { tail -5 $(ANTENNA_TEST)/long_wire_db.log; exit 1; }
	@$(call antenna_ratios,$(ANTENNA_TEST)/long_wire.odb,,$(ANTENNA_TEST)/long_wire)
	@if $(ANTENNA_CHECK) --level hpb_part --report $(ANTENNA_TEST)/long_wire.rpt --nets $(ANTENNA_TEST)/long_wire.nets \
	        >$(ANTENNA_TEST)/long_wire.txt; then \
	    cat $(ANTENNA_TEST)/long_wire.txt; echo "antenna_margin passed a 170 um wire"; exit 1; fi
	@grep -E '^antenna_margin.*(antenna_probe|FAIL)' $(ANTENNA_TEST)/long_wire.txt
	@grep -qE '^antenna_margin: antenna_probe on Metal2: 1[89][0-9]\.[0-9]+ against 200\.00 ' $(ANTENNA_TEST)/long_wire.txt || \
	    { echo "the probe's wire was not found"; exit 1; }
	@$(call antenna_ratios,$(ANTENNA_TOP_DB),hpb_part,$(ANTENNA_TEST)/top)
	@sed '/^  PIN q_valid$$/,/^  END q_valid$$/{/ANTENNAGATEAREA/d}' $(ANTENNA_PART_LEF) >$(ANTENNA_TEST)/no_gate_area.lef
	@if $(ANTENNA_CHECK) --level hpb_top --report $(ANTENNA_TEST)/top.rpt --nets $(ANTENNA_TEST)/top.nets \
	        --partition hpb_part --lef $(ANTENNA_TEST)/no_gate_area.lef >$(ANTENNA_TEST)/no_gate_area.txt; then \
	    cat $(ANTENNA_TEST)/no_gate_area.txt; echo "antenna_margin passed a partition pin without gate area"; exit 1; fi
	@grep -E '^antenna_margin.*(q_valid|FAIL)' $(ANTENNA_TEST)/no_gate_area.txt
	@grep -qE '^antenna_margin: pin q_valid of hpb_part has no ANTENNAGATEAREA' $(ANTENNA_TEST)/no_gate_area.txt
	@awk '/^Net:/ && ++nets > 5000 { exit } { print }' $(ANTENNA_TEST)/long_wire.rpt >$(ANTENNA_TEST)/cut.rpt
	@if $(ANTENNA_CHECK) --level hpb_part --report $(ANTENNA_TEST)/cut.rpt --nets $(ANTENNA_TEST)/long_wire.nets \
	        --margin 0 >$(ANTENNA_TEST)/cut.txt; then \
	    cat $(ANTENNA_TEST)/cut.txt; echo "antenna_margin passed a report cut short"; exit 1; fi
	@grep -E '^antenna_margin.*(no section|FAIL)' $(ANTENNA_TEST)/cut.txt
	@grep -qE '^antenna_margin: .* is routed but has no section in ' $(ANTENNA_TEST)/cut.txt
	@echo "antenna_margin failed on the long wire, the missing gate area and the cut report, as expected"

# A sign-off run without the report of its worst setup figure, one whose
# hold figure is 0.01 ns off its reports, and flat timing without the
# report of its worst hold path must each fail, and write no excerpt.
EXCERPT_TEST = $(CHECK_DIR)/tests/excerpts
SPOIL_EXCERPTS = python3 $(CHECK_CASES)/spoil_excerpt_inputs.py

test-excerpts:
	@rm -rf $(EXCERPT_TEST)
	@mkdir -p $(EXCERPT_TEST)
	@$(SPOIL_EXCERPTS) signoff --run $(PART_SIGNOFF) --drop-worst setup --out $(EXCERPT_TEST)/no_worst
	@if $(EXCERPTS) signoff --level $(FLAT_PART) --signoff $(EXCERPT_TEST)/no_worst --flow-log $(EXCERPT_PART_LOG) \
	        --out $(EXCERPT_TEST)/out >$(EXCERPT_TEST)/no_worst.log 2>&1; then \
	    cat $(EXCERPT_TEST)/no_worst.log; echo "report_excerpts passed a run without its worst setup report"; exit 1; fi
	@cat $(EXCERPT_TEST)/no_worst.log
	@grep -qE '^report_excerpts: .*/timing/[^/]+/[^/]+/setup\.rpt is missing$$' $(EXCERPT_TEST)/no_worst.log
	@$(SPOIL_EXCERPTS) signoff --run $(TOP_SIGNOFF) --shift hold_slack_ns=0.01 --out $(EXCERPT_TEST)/moved_figure
	@if $(EXCERPTS) signoff --level $(FLAT_TOP) --signoff $(EXCERPT_TEST)/moved_figure --flow-log $(EXCERPT_TOP_LOG) \
	        --out $(EXCERPT_TEST)/out >$(EXCERPT_TEST)/moved_figure.log 2>&1; then \
	    cat $(EXCERPT_TEST)/moved_figure.log; echo "report_excerpts passed a hold figure 0.01 ns off"; exit 1; fi
	@cat $(EXCERPT_TEST)/moved_figure.log
	@grep -qE '^report_excerpts: .*: hold_slack_ns is .* ns, while the worst report, .*, gives .* ns$$' \
	    $(EXCERPT_TEST)/moved_figure.log
	@$(SPOIL_EXCERPTS) flat --checks $(CHECK_DIR) --roles $(FLAT_ROLES) --modes $(FLAT_MODES) --drop-worst hold \
	    --out $(EXCERPT_TEST)/flat
	@if $(EXCERPTS) flat --checks $(EXCERPT_TEST)/flat --roles $(FLAT_ROLES) --modes $(FLAT_MODES) \
	        --out $(EXCERPT_TEST)/out >$(EXCERPT_TEST)/flat.log 2>&1; then \
	    cat $(EXCERPT_TEST)/flat.log; echo "report_excerpts passed flat timing without its worst hold report"; exit 1; fi
	@cat $(EXCERPT_TEST)/flat.log
	@grep -qE '^report_excerpts: .*/flat_[a-z]+_[a-z]+_hold\.rpt is missing$$' $(EXCERPT_TEST)/flat.log
	@if [ -e $(EXCERPT_TEST)/out ]; then echo "report_excerpts wrote an excerpt from a bad input"; exit 1; fi
	@echo "report_excerpts failed on all three bad inputs, as expected"
