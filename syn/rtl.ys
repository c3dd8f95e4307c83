# Elaborated netlist for the reset and synchronizer checks

# Elaborate the design named in rtl.f
read_slang -f rtl.f
hierarchy

# Keep the RTL cells, so every flop still shows its clock and asynchronous reset
proc
flatten
opt_clean
write_json rtl.json
