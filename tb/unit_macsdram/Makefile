# MAC, capture and SDRAM unit checks

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/macsdram

COMMON  := $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/common/async_fifo.sv
MAC_RTL := $(addprefix $(ROOT)/rtl/shell/, block_ram.sv gfp_delineator.sv pay_link_fifo.sv pay_fifo.sv mac_tx.sv \
           mdio_master.sv mac_top.sv)
CAP_RTL := $(addprefix $(ROOT)/rtl/shell/, mac_event_counter.sv capture_pack.sv \
           sdram_ctrl.sv capture_top.sv)
ODDR    := $(ROOT)/tb/primitives/ODDRX1F.sv $(ROOT)/tb/primitives/DP16KD.sv
MODEL   := $(ROOT)/tb/models/sdram_model.sv

SIM_FLAGS := --binary --timing -O2 -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

# Run a bench and pass only on its closing line with no failure
check_result = grep -E '^$(1): [0-9]+ passed, 0 failed' $(BUILD)/sim/$(1).run.log > /dev/null || \
	{ echo "$(1): no passing result line"; exit 1; }

.PHONY: all lint test test_mac test_capture test_turnaround test_model_fault synth ooc clean

all: lint test
	@echo "unit_macsdram: all checks passed"

lint:
	@echo "lint: mac_top"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module mac_top $(COMMON) $(ODDR) $(MAC_RTL)
	@echo "lint: capture_top"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module capture_top $(COMMON) $(ODDR) $(CAP_RTL)
	@echo "lint: sdram_model, a behavioural model that updates its state with blocking assignments"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-BLKSEQ --timing \
	    --top-module sdram_model $(MODEL)

test: test_mac test_capture test_turnaround test_model_fault

$(BUILD)/sim/mac/tb_mac: tb_mac.sv $(MAC_RTL) $(COMMON) $(ODDR)
	@mkdir -p $(BUILD)/sim
	@echo "build: tb_mac"
	verilator $(SIM_FLAGS) $(DEFINES) --top-module tb_mac -Mdir $(BUILD)/sim/mac -o tb_mac \
	    $(ODDR) $(COMMON) $(MAC_RTL) tb_mac.sv > $(BUILD)/sim/mac.log 2>&1 || (tail -20 $(BUILD)/sim/mac.log; false)

test_mac: $(BUILD)/sim/mac/tb_mac
	@echo "run: tb_mac"
	$(BUILD)/sim/mac/tb_mac | tee $(BUILD)/sim/tb_mac.run.log
	@$(call check_result,tb_mac)

$(BUILD)/sim/capture/tb_capture: tb_capture.sv $(CAP_RTL) $(COMMON) $(ODDR) $(MODEL)
	@mkdir -p $(BUILD)/sim
	@echo "build: tb_capture"
	verilator $(SIM_FLAGS) --top-module tb_capture -Mdir $(BUILD)/sim/capture -o tb_capture \
	    $(ODDR) $(COMMON) $(CAP_RTL) $(MODEL) tb_capture.sv > $(BUILD)/sim/capture.log 2>&1 || (tail -20 $(BUILD)/sim/capture.log; false)

test_capture: $(BUILD)/sim/capture/tb_capture
	@echo "run: tb_capture"
	$(BUILD)/sim/capture/tb_capture | tee $(BUILD)/sim/tb_capture.run.log
	@$(call check_result,tb_capture)

# The turnaround counts come from the interface budget table
$(BUILD)/sim/turnaround/tb_turnaround: tb_turnaround.sv $(ROOT)/rtl/shell/sdram_ctrl.sv $(ODDR) $(MODEL)
	@mkdir -p $(BUILD)/sim
	@echo "build: tb_turnaround"
	verilator $(SIM_FLAGS) --top-module tb_turnaround -Mdir $(BUILD)/sim/turnaround -o tb_turnaround \
	    $(ODDR) $(ROOT)/rtl/shell/sdram_ctrl.sv $(MODEL) tb_turnaround.sv > $(BUILD)/sim/turnaround.log 2>&1 || (tail -20 $(BUILD)/sim/turnaround.log; false)

test_turnaround: $(BUILD)/sim/turnaround/tb_turnaround
	@echo "run: tb_turnaround"
	$(BUILD)/sim/turnaround/tb_turnaround +budget=$(ROOT)/syn/io_budget.toml | tee $(BUILD)/sim/tb_turnaround.run.log
	@$(call check_result,tb_turnaround)

# The model must stop a controller that breaks tRCD
$(BUILD)/sim/fault/tb_capture: tb_capture.sv $(CAP_RTL) $(COMMON) $(ODDR) $(MODEL)
	@mkdir -p $(BUILD)/sim
	@echo "build: tb_capture with a shortened tRCD"
	verilator $(SIM_FLAGS) -DSHORT_TRCD --top-module tb_capture -Mdir $(BUILD)/sim/fault -o tb_capture \
	    $(ODDR) $(COMMON) $(CAP_RTL) $(MODEL) tb_capture.sv > $(BUILD)/sim/fault.log 2>&1 || (tail -20 $(BUILD)/sim/fault.log; false)

test_model_fault: $(BUILD)/sim/fault/tb_capture
	@echo "run: tb_capture with a shortened tRCD, a model error is expected"
	@if $(BUILD)/sim/fault/tb_capture > $(BUILD)/sim/fault_run.log 2>&1; then \
	    echo "model_fault: the model missed a tRCD violation"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q "tRCD" $(BUILD)/sim/fault_run.log; then \
	    grep "sdram_model" $(BUILD)/sim/fault_run.log | head -2; echo "model_fault: 1 passed, 0 failed"; \
	else \
	    tail -5 $(BUILD)/sim/fault_run.log; echo "model_fault: failed for another reason"; echo "0 passed, 1 failed"; exit 1; \
	fi

synth:
	@echo "synth: mac_top and capture_top"
	OUT=$(BUILD)/ooc bash ooc.sh synth

ooc:
	@echo "place and route: mac_top and capture_top out of context"
	OUT=$(BUILD)/ooc bash ooc.sh pnr

clean:
	rm -rf $(BUILD)/sim
