# Full-length rate runs, outside CI

# One simulation thread, because the bench does little work per time step and
# four Verilator threads ran slower than one. The fill run adds a thread for
# the model receiver.
RATES_THREADS ?= 1
RATES_JOBS ?= 4
RATES_OUT ?= $(CURDIR)/build/rates
RATES_PLUSARGS ?=
RATES_RUN = RATES_THREADS=$(RATES_THREADS) RATES_JOBS=$(RATES_JOBS) RATES_OUT=$(RATES_OUT) tb/rates/run.sh

.PHONY: rates rates-long rates-short rates-capture

# One run after the other, since the short-hop runs share their bench
rates:
	@status=0; \
	for run in rates-long rates-short rates-capture; do \
		$(MAKE) --no-print-directory $$run || status=1; \
	done; \
	[ $$status = 0 ] && echo "[rates] all three runs passed" || echo "[rates] FAIL a run failed, see its lines above"; \
	exit $$status

# 1024-QAM long-hop and 256-QAM short-hop at full load, 100 radio frames each
rates-long:
	$(RATES_RUN) long rate rates_long $(RATES_PLUSARGS)

rates-short:
	$(RATES_RUN) short rate rates_short $(RATES_PLUSARGS)

# Short-hop capture until the 64 MB are full
rates-capture:
	$(RATES_RUN) short fill rates_capture $(RATES_PLUSARGS)
