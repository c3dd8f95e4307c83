# Image netlist

# Replace the core black box of the shell with the variant's core
read_json shell.json
delete =rx_core
read_json core.json
hierarchy -top triller_top
flatten -noscopeinfo
tee -q -o stat.json stat -json
write_json image.json
