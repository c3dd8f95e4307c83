# Top-level testbench

.PHONY: tb tb-long tb-short tb-coverage

tb: tb-long tb-short

tb-long tb-short: tb-%:
	tb/run_top.sh $*

# Line coverage of rtl/ from the last runs of both variants
tb-coverage:
	$(PYTHON) tb/top/coverage_report.py $(wildcard build/verif/long/*.dat build/verif/short/*.dat)

# Release checks, outside CI. The benches share the machine with place and
# route, so they run on a few jobs only.
RELEASE_TB_JOBS ?= 4
COVERAGE_DIR := build/coverage
COVERAGE_MIN := 90

.PHONY: coverage coverage-run coverage-report netlist-smoke four-state

# Line coverage of rtl/ over every case of both images
coverage:
	@status=0; \
	$(MAKE) --no-print-directory coverage-run || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	exit $$status

coverage-run:
	@status=0; \
	for variant in $(VARIANTS); do \
		echo "[coverage] top-level bench of the $$variant image with line coverage"; \
		TB_OUT=$(CURDIR)/$(COVERAGE_DIR)/$$variant JOBS=$(RELEASE_TB_JOBS) tb/run_top.sh $$variant || status=1; \
	done; \
	[ $$status = 0 ] || echo "[coverage] FAIL a top-level bench failed, see its lines above"; \
	exit $$status

# Report from the data of the last run, one file per case and image required
coverage-report:
	@files=; \
	for variant in $(VARIANTS); do \
		for scenario in tests/cases/*.scn; do \
			if grep -Eq "^variants[[:space:]].*\b$$variant\b" $$scenario; then \
				files="$$files $(COVERAGE_DIR)/$$variant/$$(basename $$scenario .scn).dat"; \
			fi; \
		done; \
	done; \
	$(PYTHON) tb/top/coverage_report.py --min $(COVERAGE_MIN) --uncovered $(COVERAGE_DIR)/missed.txt $$files

# Smoke test of clean_link on each image netlist against the same bench on
# the RTL. SMOKE_NETLIST=shell runs the shell netlist with the core as RTL.
SMOKE_NETLIST ?= image

netlist-smoke: netlist-smoke-long netlist-smoke-short

netlist-smoke-%: synth-%
	JOBS=$(RELEASE_TB_JOBS) SMOKE_NETLIST=$(SMOKE_NETLIST) tb/netlist/run_smoke.sh $*

# Four-state run of each image netlist in Icarus Verilog, past the SDRAM
# initialization. FOUR_STATE_START=x starts every flip-flop that has a reset
# input unknown.
four-state: four-state-long four-state-short

four-state-%: synth-%
	tb/netlist/run_four_state.sh $*
