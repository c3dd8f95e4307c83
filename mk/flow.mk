# Synthesis, place and route

FLOW := build/flow
PYTHON ?= python3

# Device and nextpnr settings
DEVICE_FLAGS := --85k --package CABGA554 --speed 7
# router1 routed the short-hop placement that router2 did not converge on, and
# gave a faster result on the same placements of both images.
PNR_FLAGS := $(DEVICE_FLAGS) --placer static --router router1
RELEASE_FLAGS := $(PNR_FLAGS)
# Only the first full-size run may finish with failing timing, to measure the gap.
FIRST_RUN_FLAGS := --timing-allow-fail
SEED ?= 1
RELEASE_SEEDS := 1 2 3 4

# Synthesis settings, the same mapping as in syn/*.ys
SYNTH_FLAGS := synth_ecp5 -nowidelut -noflatten
VARIANTS := long short
SHORT_HOP_long := 0
SHORT_HOP_short := 1
LPF_long := constraints/long_hop.lpf
LPF_short := constraints/short_hop.lpf

# Sources, packages first
pkg-first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
COMMON_SRC := $(sort $(wildcard rtl/common/*.sv))
SHELL_SRC := $(call pkg-first,$(COMMON_SRC) $(sort $(wildcard rtl/shell/*.sv rtl/top/*.sv)))
CORE_SRC := $(call pkg-first,$(COMMON_SRC) $(sort $(wildcard rtl/core/*.sv)))
RTL_HEADERS := $(sort $(wildcard rtl/*/*.svh))
RTL_INCLUDES := $(addprefix -I,$(sort $(dir $(RTL_HEADERS))))
PRIMITIVE_SRC := $(sort $(wildcard tb/primitives/*.sv tb/primitives/*.v))
STAMP = $(PYTHON) scripts/if_changed.py

# Read the ECP5 primitive black boxes in place, so slang knows their parameters
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/lattice/cells_bb_ecp5.v

# Pattern targets stay off .PHONY, which would skip their rules
.PHONY: synth-shell place-route release ooc check-constraints flow-clean shell-only shell-placement \
	check-shell-placement

# Lint
lint-%:
	@test -n "$(PRIMITIVE_SRC)" || { echo "error: no ECP5 primitive models in tb/primitives"; exit 1; }
	@echo "[lint] $* image, SHORT_HOP=$(SHORT_HOP_$*)"
	verilator --lint-only -Wall --top-module triller_top -GSHORT_HOP=$(SHORT_HOP_$*) \
		$(RTL_INCLUDES) syn/lint.vlt $(PRIMITIVE_SRC) $(call pkg-first,$(COMMON_SRC) \
		$(sort $(wildcard rtl/core/*.sv rtl/shell/*.sv rtl/top/*.sv)))
	@echo "[lint] $* image clean"

# Shell netlist
synth-shell:
	@$(STAMP) $(FLOW)/shell/stamp --settings "$(ECP5_CELLS)" \
		$(SHELL_SRC) $(RTL_HEADERS) doc/spec/shell_core.rst syn/shell.ys -- \
		$(MAKE) --no-print-directory $(FLOW)/shell/shell.json

$(FLOW)/shell/shell.json: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/gen_core_blackbox.py doc/spec/shell_core.rst > $(@D)/rx_core_bb.sv
	printf '%s\n' --top triller_top --best-effort-hierarchy -v $(ECP5_CELLS) \
		$(RTL_INCLUDES:-I%=-I$(CURDIR)/%) $(@D:%=$(CURDIR)/%)/rx_core_bb.sv $(abspath $(SHELL_SRC)) > $(@D)/shell.f
	cd $(@D) && yosys -q -l yosys.log -s $(CURDIR)/syn/shell.ys || \
		{ grep -h -i "unknown module\|error" $(CURDIR)/$(@D)/yosys.log | sort -u | head -20; exit 1; }
	@echo "[flow] shell netlist written to $@"

# Core netlists
core-%:
	@$(STAMP) $(FLOW)/core-$*/stamp --settings "$(ECP5_CELLS) SHORT_HOP=$(SHORT_HOP_$*)" \
		$(CORE_SRC) $(RTL_HEADERS) syn/core.ys -- \
		$(MAKE) --no-print-directory $(FLOW)/core-$*/core.json

$(FLOW)/core-%/core.json: FORCE
	@test -f rtl/core/rx_core.sv || { echo "error: rtl/core/rx_core.sv is missing"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' --top rx_core -G SHORT_HOP=$(SHORT_HOP_$*) --best-effort-hierarchy -v $(ECP5_CELLS) \
		$(RTL_INCLUDES:-I%=-I$(CURDIR)/%) $(abspath $(CORE_SRC)) > $(@D)/core.f
	cd $(@D) && yosys -q -l yosys.log -s $(CURDIR)/syn/core.ys || \
		{ grep -h -i "unknown module\|error" $(CURDIR)/$(@D)/yosys.log | sort -u | head -20; exit 1; }
	@echo "[flow] $* core netlist written to $@"

# Image netlists
synth-%: synth-shell core-%
	@$(STAMP) $(FLOW)/$*/synth.stamp $(FLOW)/shell/shell.json $(FLOW)/core-$*/core.json syn/join.ys \
		scripts/trim_carry.py -- \
		$(MAKE) --no-print-directory $(FLOW)/$*/image.json

$(FLOW)/%/image.json: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_core_ports.py $(FLOW)/shell/shell.json $(FLOW)/core-$*/core.json
	ln -sf ../shell/shell.json $(@D)/shell.json
	ln -sf ../core-$*/core.json $(@D)/core.json
	cd $(@D) && yosys -q -l join.log -s $(CURDIR)/syn/join.ys
	cp $@ $(@D)/image.untrimmed.json
	$(PYTHON) scripts/trim_carry.py $@ --top triller_top
	@echo "[flow] $* image netlist written to $@"

# Packing with the real pins
pack-%: synth-%
	@$(STAMP) $(FLOW)/$*/pack.stamp --settings "$(PNR_FLAGS)" $(FLOW)/$*/image.json $(LPF_$*) -- \
		nextpnr-ecp5 $(PNR_FLAGS) --json $(FLOW)/$*/image.json --lpf $(LPF_$*) --pack-only \
		--report $(FLOW)/$*/pack.json --log $(FLOW)/$*/pack.log --quiet
	@echo "[flow] $* image packs for the device"

util-%: pack-%
	$(PYTHON) scripts/report_util.py --variant $* --stat $(FLOW)/shell/stat.json \
		--stat $(FLOW)/core-$*/stat.json --report $(FLOW)/$*/pack.json \
		--out $(FLOW)/$*/util.md

# Constraint check
check-constraints:
	$(PYTHON) scripts/check_constraints.py
	$(PYTHON) scripts/gen_lpf.py --check

# Shell floorplan
# Every image fixes the shell cells to the BELs of the committed placement
# file. That file comes from a shell-only image with a registered stand-in
# core, placed on the short-hop constraints because its ADC clocks are faster.
FLOORPLAN := scripts/shell_floorplan.py
SHELL_REGIONS := constraints/shell_regions.csv
SHELL_PLACEMENT := constraints/shell_placement.txt
# Core regions of each image, applied after the shell in full-size runs only
CORE_REGIONS := constraints/core_regions.csv
FLOORPLAN_FLAGS := --pre-place $(FLOORPLAN)
SHELL_ONLY = $(FLOW)/shell-only
export SHELL_REGIONS

shell-only: synth-shell
	@mkdir -p $(SHELL_ONLY)
	$(PYTHON) $(FLOORPLAN) standin $(FLOW)/shell/rx_core_bb.sv > $(SHELL_ONLY)/standin.sv
	cd $(SHELL_ONLY) && yosys -q -l standin.log -p "read_slang standin.sv; \
		$(SYNTH_FLAGS) -top rx_core; flatten -noscopeinfo; delete =A:blackbox; write_json core.json"
	ln -sf ../shell/shell.json $(SHELL_ONLY)/shell.json
	cd $(SHELL_ONLY) && yosys -q -l join.log -s $(CURDIR)/syn/join.ys
	$(PYTHON) scripts/trim_carry.py $(SHELL_ONLY)/image.json --top triller_top
	@echo "[flow] shell-only image written to $(SHELL_ONLY)/image.json"

shell-placement: shell-only
	@echo "[floorplan] placing the shell-only image in its regions, seed $(SEED)"
	SHELL_PLACEMENT= nextpnr-ecp5 $(PNR_FLAGS) $(FLOORPLAN_FLAGS) --seed $(SEED) \
		--json $(SHELL_ONLY)/image.json --lpf $(LPF_short) --write $(SHELL_ONLY)/routed.json \
		--report $(SHELL_ONLY)/report.json --detailed-timing-report --log $(SHELL_ONLY)/pnr.log --quiet
	$(PYTHON) scripts/place_picture.py $(SHELL_ONLY)/routed.json $(SHELL_ONLY)/placement.png
	$(PYTHON) $(FLOORPLAN) extract $(SHELL_ONLY)/routed.json --output $(SHELL_PLACEMENT) \
		--source "the shell-only image with a stand-in core, seed $(SEED)"

# Pre-placement check: the shell and core placement steps of a full-size run
# on the packed image, stopping before placement. It fails where a shell cell
# no longer matches the placement file or cannot keep its slice, or where a
# core region matches no cell.
check-floorplan-%: synth-%
	@mkdir -p $(FLOW)/$*/floorplan-check
	FLOORPLAN_CHECK_ONLY=1 SHELL_PLACEMENT=$(SHELL_PLACEMENT) CORE_REGIONS=$(CORE_REGIONS) IMAGE=$* \
		nextpnr-ecp5 $(PNR_FLAGS) $(FLOORPLAN_FLAGS) --json $(FLOW)/$*/image.json --lpf $(LPF_$*) \
		--log $(FLOW)/$*/floorplan-check/pnr.log --quiet > $(FLOW)/$*/floorplan-check/out.txt 2>&1; \
		status=$$?; grep -v " through M$$" $(FLOW)/$*/floorplan-check/out.txt; \
		[ $$status -eq 0 ] && grep -q "pre-placement check passed" $(FLOW)/$*/floorplan-check/out.txt

# Full place and route
PNR_DIR = $(FLOW)/$(1)/seed$(2)

pnr-%: synth-%
	@$(STAMP) $(call PNR_DIR,$*,$(SEED))/stamp --settings "$(RELEASE_FLAGS) $(SEED)" \
		$(FLOW)/$*/image.json $(LPF_$*) $(SHELL_PLACEMENT) $(SHELL_REGIONS) $(CORE_REGIONS) $(FLOORPLAN) -- \
		$(MAKE) --no-print-directory PNR_RUN_FLAGS="$(RELEASE_FLAGS)" \
		PNR_OUT=$(call PNR_DIR,$*,$(SEED)) VARIANT=$* place-route

pnr-first-%: synth-%
	$(MAKE) --no-print-directory PNR_RUN_FLAGS="$(PNR_FLAGS) $(FIRST_RUN_FLAGS)" \
		PNR_OUT=$(FLOW)/$*/first VARIANT=$* place-route

place-route:
	@mkdir -p $(PNR_OUT)
	@echo "[pnr] $(VARIANT) image, seed $(SEED), into $(PNR_OUT)"
	SHELL_PLACEMENT=$(SHELL_PLACEMENT) CORE_REGIONS=$(CORE_REGIONS) IMAGE=$(VARIANT) \
		nextpnr-ecp5 $(PNR_RUN_FLAGS) $(FLOORPLAN_FLAGS) --seed $(SEED) \
		--json $(FLOW)/$(VARIANT)/image.json \
		--lpf $(LPF_$(VARIANT)) --write $(PNR_OUT)/routed.json --textcfg $(PNR_OUT)/image.config \
		--report $(PNR_OUT)/report.json --detailed-timing-report --log $(PNR_OUT)/pnr.log --quiet
	ecppack --compress $(PNR_OUT)/image.config $(PNR_OUT)/image.bit
	$(PYTHON) scripts/place_picture.py $(PNR_OUT)/routed.json $(PNR_OUT)/placement.png
	status=0; \
	$(PYTHON) scripts/report_util.py --variant $(VARIANT) --stat $(FLOW)/shell/stat.json \
		--stat $(FLOW)/core-$(VARIANT)/stat.json --report $(PNR_OUT)/report.json \
		--log $(PNR_OUT)/pnr.log --out $(PNR_OUT)/util.md || status=1; \
	$(PYTHON) scripts/report_crossings.py --variant $(VARIANT) --report $(PNR_OUT)/report.json \
		--log $(PNR_OUT)/pnr.log --out $(PNR_OUT)/crossings.md || status=1; \
	exit $$status

# Release runs, both images on four seeds side by side
RELEASE_RUNS := $(foreach variant,$(VARIANTS),$(foreach seed,$(RELEASE_SEEDS),seed-$(variant)-$(seed)))

seed-%:
	-@$(MAKE) --no-print-directory pnr-$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) \
		> $(FLOW)/release-$*.log 2>&1; echo "[release] $*: exit $$?"

release: synth-long synth-short check-constraints prove-trim
	$(MAKE) --no-print-directory -j$(words $(RELEASE_RUNS)) $(RELEASE_RUNS)
	status=0; \
	$(PYTHON) scripts/report_release.py --flow $(FLOW) --seeds $(RELEASE_SEEDS) --committed $(SEED) || status=1; \
	$(MAKE) --no-print-directory check-shell-placement || status=1; \
	for run in $(foreach variant,$(VARIANTS),$(foreach seed,$(RELEASE_SEEDS),$(variant)/seed$(seed))); do \
		$(PYTHON) scripts/report_io_timing.py --variant $${run%%/*} --run $(FLOW)/$$run \
			--out $(FLOW)/$$run/io_timing.md || status=1; \
	done; \
	exit $$status

# Shell placement of every release run against the placement file, and of
# both images on the committed seed against each other
check-shell-placement:
	$(PYTHON) $(FLOORPLAN) compare --placement $(SHELL_PLACEMENT) \
		$(foreach variant,$(VARIANTS),$(foreach seed,$(RELEASE_SEEDS),$(FLOW)/$(variant)/seed$(seed)/routed.json))
	$(PYTHON) $(FLOORPLAN) compare $(FLOW)/long/seed$(SEED)/routed.json $(FLOW)/short/seed$(SEED)/routed.json

# Out-of-context timing of one module
UNIT ?=
VARIANT ?= long
FREQ ?= 100
OOC_DIR = $(FLOW)/ooc/$(UNIT)-$(VARIANT)

ooc:
	@test -n "$(UNIT)" || { echo "error: give the module, for example make ooc UNIT=rx_core"; exit 1; }
	@mkdir -p $(OOC_DIR)
	printf '%s\n' --top $(UNIT) --best-effort-hierarchy -v $(ECP5_CELLS) $(RTL_INCLUDES:-I%=-I$(CURDIR)/%) \
		$(abspath $(call pkg-first,$(COMMON_SRC) $(sort $(wildcard rtl/core/*.sv rtl/shell/*.sv)))) \
		> $(OOC_DIR)/ooc.f
	cd $(OOC_DIR) && yosys -q -l yosys.log -p "read_slang -f ooc.f -G SHORT_HOP=$(SHORT_HOP_$(VARIANT)); \
		$(SYNTH_FLAGS) -top $(UNIT); tee -q -o stat.json stat -json; write_json ooc.json"
	$(PYTHON) scripts/trim_carry.py $(OOC_DIR)/ooc.json --top $(UNIT)
	nextpnr-ecp5 $(PNR_FLAGS) --out-of-context --freq $(FREQ) --seed $(SEED) \
		--json $(OOC_DIR)/ooc.json --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log --quiet
	grep -h "Max frequency for clock" $(OOC_DIR)/pnr.log | tail -n 20

flow-clean:
	rm -rf $(FLOW)

FORCE:
