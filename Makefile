# Receive FPGA build and test

.DEFAULT_GOAL := test
JOBS ?= $(shell nproc)

include mk/flow.mk
include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))

# Targets of fragments not yet written fail plainly
ifeq ($(wildcard mk/model.mk),)
model model-test ber:
	@echo "error: mk/model.mk is missing, so '$@' cannot run"; exit 1
endif

ifeq ($(wildcard mk/tb.mk),)
tb-%:
	tb/run_top.sh $*
endif

# Unit testbenches, each run by its own run.sh or Makefile
UNIT_BENCHES := $(patsubst tb/unit_%/,%,$(sort $(dir $(wildcard tb/unit_*/*))))

unit-%:
	@if [ -x tb/unit_$*/run.sh ]; then tb/unit_$*/run.sh; \
	elif [ -f tb/unit_$*/Makefile ]; then $(MAKE) --no-print-directory -C tb/unit_$*; \
	else echo "error: tb/unit_$* has neither run.sh nor Makefile"; exit 1; fi

units: $(addprefix unit-,$(UNIT_BENCHES))
	@test -n "$(UNIT_BENCHES)" || { echo "error: no unit testbenches under tb/"; exit 1; }

# Carry trim against the cell models
check-carry-trim:
	$(PYTHON) scripts/check_trim_carry.py

# Tests of the planted-bug, listed-miss and core-region scripts
check-scripts:
	$(PYTHON) scripts/mutate/test_run.py
	$(PYTHON) scripts/test_listed_misses.py
	$(PYTHON) scripts/test_core_regions.py

# Planted-bug check
mutants:
	$(PYTHON) scripts/mutate/run.py --jobs $(JOBS) $(MUTANT_BASELINE)

# Continuous integration stages and the order they need
TEST_DIR := $(FLOW)/test
TEST_STAGES := lint-long lint-short model model-test model-test-phase-short first-frame $(addprefix unit-,$(UNIT_BENCHES)) tb-long tb-short \
	synth-shell core-long core-short synth-long synth-short pack-long pack-short \
	util-long util-short check-floorplan-long check-floorplan-short check-constraints check-resets check-syncs check-tests check-carry-trim check-scripts mutants
ifeq ($(UNIT_BENCHES),)
TEST_STAGES += units
endif

stage-synth-long: stage-synth-shell stage-core-long
stage-synth-short: stage-synth-shell stage-core-short
stage-pack-long stage-util-long: stage-synth-long
stage-pack-short stage-util-short: stage-synth-short
stage-check-floorplan-long: stage-synth-long
stage-check-floorplan-short: stage-synth-short
stage-util-long: stage-pack-long
stage-util-short: stage-pack-short
# Build the model library once, before the benches that link it
stage-model-test stage-model-test-phase-short stage-first-frame stage-tb-long stage-tb-short $(addprefix stage-unit-,$(UNIT_BENCHES)): stage-model

AFTER_synth-long := synth-shell core-long
AFTER_synth-short := synth-shell core-short
AFTER_pack-long := synth-long
AFTER_pack-short := synth-short
AFTER_check-floorplan-long := synth-long
AFTER_check-floorplan-short := synth-short
AFTER_util-long := pack-long
AFTER_util-short := pack-short

# Elaborate the image netlists once for both checks that read them
stage-check-syncs: stage-check-resets

# Let the planted-bug check take its clean-design verdicts from this run
stage-mutants: stage-check-constraints stage-tb-long $(addprefix stage-unit-,$(UNIT_BENCHES))

# Run one stage into its log and record the verdict
stage-%:
	@echo "[test] $* started"
	@start=$$(date +%s); verdict=; \
	for before in $(AFTER_$*); do \
		if [ "$$(cat $(TEST_DIR)/$$before.result 2>/dev/null)" != PASS ]; then \
			echo "not run because $$before did not pass" > $(TEST_DIR)/$*.log; verdict=FAIL; fi; \
	done; \
	if [ -z "$$verdict" ]; then \
		if $(MAKE) --no-print-directory $* MUTANT_BASELINE="--results $(TEST_DIR)" > $(TEST_DIR)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	fi; \
	echo $$verdict > $(TEST_DIR)/$*.result; \
	echo "[test] $* $$verdict after $$(( $$(date +%s) - start )) s"

test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@echo "[test] $(words $(TEST_STAGES)) stages on $(JOBS) jobs: $(TEST_STAGES)"
	-@$(MAKE) --no-print-directory -k -j$(JOBS) $(addprefix stage-,$(TEST_STAGES))
	@$(PYTHON) scripts/test_summary.py --results $(TEST_DIR) $(TEST_STAGES)

.PHONY: test units mutants check-carry-trim check-scripts
