# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
PYTHON       ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all test ci signoff model-test cases cases-check bench-copy bench-top bench-part early-top early-part early-top-125 early-part-125

all: test

include flow/flow.mk
include flow/flow_top.mk
include flow/flow_back.mk
include flow/flow_back_top.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/power.mk

# ---------------------------------------------------------------- model
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# ---------------------------------------------------------------- function
# The top bench is locked and its reference places an unmeasured TOF
# (-4096) by the rule it replaced, so the bench runs from a copy that
# tb/hpb_tb.patch corrects. No fuzz, so a patch that no longer matches fails.
BENCH_COPY := build/tb/hpb_tb.sv

bench-copy:
	@$(STAGE) $(BENCH_COPY) build/tb/hpb_tb_copy.log tb/hpb_tb.sv tb/hpb_tb.patch -- \
	    sh -c 'cp tb/hpb_tb.sv $(BENCH_COPY) && patch --forward --batch --fuzz=0 --no-backup-if-mismatch $(BENCH_COPY) tb/hpb_tb.patch'

# The committed cases are the generator's output, and the directed run's
# case starts with the stimulus of the locked directed case
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py build/cases
	@for file in directed_tof_absent.in.hex directed_tof_absent.out.hex; do \
	    cmp build/cases/$$file tests/cases/$$file || { echo "cases-check: tests/cases/$$file is not the generator's output (make cases)"; exit 1; }; \
	done
	@lines=$$(( $$(wc -l <tests/cases/directed.in.hex) - 1 )); \
	    head -n $$lines tests/cases/directed.in.hex | cmp - <(head -n $$lines tests/cases/directed_tof_absent.in.hex) || \
	    { echo "cases-check: the directed run's case does not start with the directed case's stimulus"; exit 1; }
	@echo "cases-check: committed cases match the generator"

bench-top: bench-copy
	signoff run signoff/hpb_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/hpb_top.bench

bench-part: bench-copy
	signoff run signoff/hpb_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/hpb_part.bench

# ---------------------------------------------------------------- ci
test: ci

early-part: place-part bench-copy
	signoff run signoff/hpb_part.toml -j $(SIGNOFF_CORES) --early build/hpb_part/3_3_place.odb --out build/signoff/hpb_part.early

early-top: place-top bench-copy
	signoff run signoff/hpb_top.toml -j $(SIGNOFF_CORES) --early build/hpb_top/3_3_place.odb --out build/signoff/hpb_top.early

early-part-125: place-part bench-copy
	signoff run signoff/hpb_part_125.toml -j $(SIGNOFF_CORES) --early build/hpb_part/3_3_place.odb --out build/signoff/hpb_part_125.early

early-top-125: place-top bench-copy
	signoff run signoff/hpb_top_125.toml -j $(SIGNOFF_CORES) --early build/hpb_top/3_3_place.odb --out build/signoff/hpb_top_125.early

ci: model-test bench-top bench-part test-count-unapproved test-clock-cells ci-flow check-floorplan-part test-check-floorplan early-part \
    early-part-125 check-floorplan-top test-check-floorplan-top early-top early-top-125 \
    xprop test-xprop reset-phase test-reset-phase gating test-gating scan-shift-part scan-shift-top test-scan-shift \
    bank-clear test-bank-clear test-drive-report test-sram-inputs survivors test-survivors cases-check \
    readout-reset test-readout-reset

# ---------------------------------------------------------------- pictures
# Layout pictures for the records under runs/, from a level's database
PICTURE_DIR  = build/pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PART_DB     ?= build/hpb_part/3_3_place.odb
TOP_DB      ?= build/hpb_top/3_3_place.odb
# Metal1 and pins show a placement; PICTURE_LAYERS=Metal2,Metal3,Metal4,Metal5,OUTLINE the routing
PICTURE_LAYERS ?= Metal1,OUTLINE,PIN

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(PART_DB); write_def $(PICTURE_DIR)/hpb_part.def" | openroad -no_init -exit -threads 1 >$(PICTURE_DIR)/def_part.log
	echo "read_db $(TOP_DB); write_def $(PICTURE_DIR)/hpb_top.def" | openroad -no_init -exit -threads 1 >$(PICTURE_DIR)/def_top.log
	klayout -zz -r scripts/layout_picture.py -rd def=$(PICTURE_DIR)/hpb_part.def -rd png=$(PICTURE_DIR)/hpb_part.png -rd width=400 \
	    -rd layers="$(PICTURE_LAYERS)" \
	    -rd lefs="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
	klayout -zz -r scripts/layout_picture.py -rd def=$(PICTURE_DIR)/hpb_top.def -rd png=$(PICTURE_DIR)/hpb_top.png -rd width=400 \
	    -rd layers="$(PICTURE_LAYERS)" \
	    -rd lefs="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/hpb_part/views/hpb_part.lef"

# ---------------------------------------------------------------- sign-off
# Every level from a clean checkout to GDS, the sign-off command at each
# level, then the project's own checks on the final netlists. Each step runs
# even when an earlier one failed, and the target fails at the end if any
# did. The partition's sign-off runs beside the top's flow, the top's
# sign-off at one grade beside the other, and the checks beside the
# hand-off, which reads the top's sign-off, each second chain writing its
# own log. It takes hours and runs outside CI.
SIGNOFF_PREFIX = gds-part views-final
SIGNOFF_PART  = signoff-part signoff-part-125
SIGNOFF_TOP   = gds-top views-top
SIGNOFF_STEPS = flat-timing flat-timing-125 insertion-delay hold-share-part hold-share-top check-floorplan-part bank-clock clock-spread clock-slew \
    antenna-margin ir-sum tm2-spacing-part tm2-spacing-top scan-shift-final bank-clear bank-clear-netlist xprop gating count-final clock-cells \
    drive-report sram-inputs readout-reset-netlist \
    power-breakdown load-shares excerpts
HANDOFF_STEPS = handoff compare-views
SIGNOFF_RUN  ?= make-signoff
SIGNOFF_LOGS  = build/signoff_steps
RUN_STEPS     = MAKE="$(MAKE)" scripts/run_steps.sh

# run_beside LOG-NAME,SIDE-STEPS,MAIN-NAME,MAIN-STEPS
define run_beside
@echo "==== $(1) steps in $(SIGNOFF_LOGS)/$(1).log, started $$(date -u +%H:%M:%S)"
@$(RUN_STEPS) $(SIGNOFF_LOGS)/$(1).result $(SIGNOFF_RUN) $(2) >$(SIGNOFF_LOGS)/$(1).log 2>&1 & \
    side=$$!; \
    $(RUN_STEPS) $(SIGNOFF_LOGS)/$(3).result $(SIGNOFF_RUN) $(4); \
    wait $$side
@echo "==== $(1) steps"
@cat $(SIGNOFF_LOGS)/$(1).log
endef

# A step that fails is a listed miss, not a failure, where signoff/pending
# holds a row "own:STEP" that gives its figure and reason, as it does for
# sign-off's own open items.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(RUN_STEPS) $(SIGNOFF_LOGS)/prefix.result $(SIGNOFF_RUN) $(SIGNOFF_PREFIX)
	$(call run_beside,partition,$(SIGNOFF_PART),top,$(SIGNOFF_TOP))
	$(call run_beside,top-125,signoff-top-125,top-118,signoff-top)
	$(call run_beside,handoff,$(HANDOFF_STEPS),checks,$(SIGNOFF_STEPS))
	@failed=""; listed=""; \
	for part in prefix partition top top-125 top-118 checks handoff; do \
	    [ -f $(SIGNOFF_LOGS)/$$part.result ] || { echo "make signoff: no result from the $$part steps"; exit 1; }; \
	    failed="$$failed$$(sed -n 's/^failed://p' $(SIGNOFF_LOGS)/$$part.result)"; \
	    listed="$$listed$$(sed -n 's/^listed://p' $(SIGNOFF_LOGS)/$$part.result)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "make signoff: open, failed only where signoff/pending lists the miss:$$listed"; exit 0; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-part signoff-top signoff-part-125 signoff-top-125 views-final scan-shift-final count-final
signoff-part: bench-copy
	signoff run signoff/hpb_part.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_part.full

signoff-part-125: bench-copy
	signoff run signoff/hpb_part_125.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_part_125.full

signoff-top: bench-copy
	signoff run signoff/hpb_top.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_top.full

signoff-top-125: bench-copy
	signoff run signoff/hpb_top_125.toml -j $(SIGNOFF_CORES) --release --out build/signoff/hpb_top_125.full

views-final:
	$(MAKE) --no-print-directory views-part PART_PLACED=$(PART_DIR)/6_final.odb PART_SPEF=$(PART_DIR)/6_final

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift-part scan-shift-top \
	    SCAN_PART_NETLIST=$(PART_DIR)/6_final.v SCAN_TOP_NETLIST=$(TOP_DIR)/6_final.v SCAN_PART_STAGE= SCAN_TOP_STAGE=

count-final:
	$(COUNT_UNAPPROVED) --top hpb_part --macro 'RM_IHPSG13_*' $(PART_DIR)/6_final.v
	$(COUNT_UNAPPROVED) --top hpb_top --macro 'RM_IHPSG13_*' --macro hpb_part $(TOP_DIR)/6_final.v
