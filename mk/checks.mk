# Reset crossing and synchronizer input checks

RTL_SRC := $(call pkg-first,$(COMMON_SRC) $(sort $(wildcard rtl/core/*.sv rtl/shell/*.sv rtl/top/*.sv)))
CHECK_TABLE := syn/signoff.toml

.PHONY: check-resets check-syncs check-tests

# Elaborated netlist of one image
rtl-%:
	@$(STAMP) $(FLOW)/rtl-$*/stamp --settings "$(ECP5_CELLS) SHORT_HOP=$(SHORT_HOP_$*)" \
		$(RTL_SRC) $(RTL_HEADERS) syn/rtl.ys -- \
		$(MAKE) --no-print-directory $(FLOW)/rtl-$*/rtl.json

$(FLOW)/rtl-%/rtl.json: FORCE
	@mkdir -p $(@D)
	printf '%s\n' --top triller_top -G SHORT_HOP=$(SHORT_HOP_$*) --best-effort-hierarchy -v $(ECP5_CELLS) \
		$(RTL_INCLUDES:-I%=-I$(CURDIR)/%) $(abspath $(RTL_SRC)) > $(@D)/rtl.f
	cd $(@D) && yosys -q -l yosys.log -s $(CURDIR)/syn/rtl.ys || \
		{ grep -h -i "error" $(CURDIR)/$(@D)/yosys.log | sort -u | head -20; exit 1; }
	@echo "[flow] $* elaborated netlist written to $@"

# Both images, since the core differs between them
check-resets: rtl-long rtl-short
	@status=0; for variant in $(VARIANTS); do \
		$(PYTHON) scripts/check_reset_crossings.py $(FLOW)/rtl-$$variant/rtl.json --table $(CHECK_TABLE) || status=1; \
	done; exit $$status

check-syncs: rtl-long rtl-short
	@status=0; for variant in $(VARIANTS); do \
		$(PYTHON) scripts/check_sync_inputs.py $(FLOW)/rtl-$$variant/rtl.json --table $(CHECK_TABLE) || status=1; \
	done; exit $$status

# Each check on its own small case, which must give exactly the planted findings
check-tests:
	$(PYTHON) scripts/test_checks.py --work $(FLOW)/check-tests
