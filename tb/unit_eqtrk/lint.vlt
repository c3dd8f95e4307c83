`verilator_config
lint_off -rule UNUSEDPARAM -file "*rx_params_pkg.sv"
