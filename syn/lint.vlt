`verilator_config

// The generated parameter package carries the tables of every unit and of the
// model, so each image uses only part of them.
lint_off -rule UNUSEDPARAM -file "*rtl/core/rx_params_pkg.sv"
