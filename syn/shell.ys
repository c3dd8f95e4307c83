# Shell netlist

# Elaborate the shell and top with rx_core as a black box
read_slang -f shell.f
setparam -unset SHORT_HOP triller_top/t:rx_core
hierarchy -top triller_top

# Map with units kept apart for the per-unit figures
synth_ecp5 -nowidelut -noflatten -top triller_top
tee -q -o stat.json stat -json

# Flatten below the top and keep the core black box
flatten -noscopeinfo
write_json shell.json
