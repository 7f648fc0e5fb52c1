# ------------------------------------------------------------------
# function.mk
# Patched copy, model tests and benches of the ECO
# ------------------------------------------------------------------

# Included after flow.mk, whose paths and stage runner it uses. The copy's
# path is given to the scripts relative to the project root, because
# design.json paths and the bench's case paths are read from there.

ECO_PATCH       := $(HPB_ROOT)/eco/tof_absent
ECO_COPY        ?= $(BUILD_DIR)/eco/tof_absent
ECO_COPY_PATH    = $(patsubst $(HPB_ROOT)/%,%,$(abspath $(ECO_COPY)))
ECO_FROZEN_OUT  := $(BUILD_DIR)/eco/tof_absent_frozen
ECO_CASES_OUT   := $(BUILD_DIR)/eco/tof_absent_cases
ECO_SIGNOFF_OUT := build/signoff/hpb_top_eco

ECO_FROZEN_RTL  := $(addprefix $(HPB_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HPB_ROOT)/design.json"))["files"]))'))
ECO_MODEL       := $(addprefix $(HPB_ROOT)/model/,hpb_model.py test_hpb_model.py gen_cases.py)
ECO_BENCH       := $(addprefix $(HPB_ROOT)/tb/,hpb_tb.sv gating_tb.sv gating_check.sv)
ECO_COPY_INPUTS  = $(HPB_ROOT)/design.json $(ECO_FROZEN_RTL) $(ECO_MODEL) $(ECO_BENCH) \
                   $(addprefix $(ECO_PATCH)/,rtl.patch model.patch tb.patch build_copy.sh copy_design.py \
                   tof_absent.in.hex tof_absent.out.hex)

.PHONY: eco-copy eco-model-test eco-bench eco-mutants eco-cases test-tof-absent-frozen

# ================================================================== patched copy

eco-copy:
	@$(STAGE) $(ECO_COPY)/design.json $(BUILD_DIR)/eco/logs/tof_absent_copy.log $(ECO_COPY_INPUTS) -- \
	    $(ECO_PATCH)/build_copy.sh $(ECO_COPY_PATH)

eco-model-test: eco-copy
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s $(ECO_COPY)/model -v

# The committed case, from the frozen model with the model patch applied
eco-cases:
	@rm -rf $(ECO_CASES_OUT)
	@mkdir -p $(ECO_CASES_OUT)/model
	@cp $(ECO_MODEL) $(ECO_CASES_OUT)/model/
	@patch -d $(ECO_CASES_OUT) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(ECO_PATCH)/model.patch
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_CASES_OUT)/model/gen_cases.py --case tof_absent $(ECO_PATCH)

# ================================================================== benches

eco-bench: eco-copy
	signoff run signoff/hpb_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO_SIGNOFF_OUT).bench

eco-mutants: eco-copy
	signoff run signoff/hpb_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(ECO_SIGNOFF_OUT).mutants

# The locked bench on the frozen RTL must fail the unmeasured TOF case on a
# readout beat
test-tof-absent-frozen:
	@$(ECO_PATCH)/frozen_run.sh $(ECO_FROZEN_OUT)
