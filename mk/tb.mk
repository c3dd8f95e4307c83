# Top-level testbench

.PHONY: tb tb-long tb-short tb-coverage

tb: tb-long tb-short

tb-long tb-short: tb-%:
	tb/run_top.sh $*

# Line coverage of rtl/ from the last runs of both variants
tb-coverage:
	$(PYTHON) tb/top/coverage_report.py $(wildcard build/verif/long/*.dat build/verif/short/*.dat)
