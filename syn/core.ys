# Core netlist for one variant

# Elaborate rx_core with the variant set in core.f
read_slang -f core.f
hierarchy -top rx_core

# Map with units kept apart for the per-unit figures
synth_ecp5 -nowidelut -noflatten -top rx_core
tee -q -o stat.json stat -json

# Drop library black boxes, the shell netlist brings its own copies
flatten -noscopeinfo
delete =A:blackbox
write_json core.json
