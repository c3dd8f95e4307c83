#!/bin/sh
# Build and run the equalizer and tracker unit testbench for both variants.
# Extra arguments go to the simulation (for example +plant=1 or +seed=5).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/eqtrk/unit}
rtl="rx_params_pkg eq_mult qam_slice trk_sincos trk_sign_product trk_rotate eq_filter trk_fast trk_loop trk_refine eq_tracker"
files=""
for name in $rtl; do files="$files $root/rtl/core/$name.sv"; done
status=0
mkdir -p "$out"

echo "building the slicer test"
verilator --cc --exe --build -Wall -O2 -CFLAGS "-O2 -std=c++17 -I$root/model/rx -I$root/model/include" \
    --Mdir "$out/slice" "$root/rtl/core/qam_slice.sv" "$root/tb/unit_eqtrk/slice_main.cpp" -o slice_test > "$out.slice.log" 2>&1 \
    || { echo "slicer build failed, see $out.slice.log"; exit 1; }
"$out/slice/slice_test" || status=1

for variant in 0 1; do
    echo "building the unit testbench, SHORT_HOP=$variant"
    verilator --binary --timing -Wall -Wno-fatal -O2 -GSHORT_HOP=$variant --top-module tb_eqtrk \
        -CFLAGS "-O2 -std=c++17 -I$root/model/rx -I$root/model/include" \
        --Mdir "$out/v$variant" "$root/tb/unit_eqtrk/lint.vlt" $files "$root/tb/unit_eqtrk/tb_eqtrk.sv" \
        "$root/model/rx/eq_tracker_dpi.cpp" "$root/tb/unit_eqtrk/stimulus.cpp" -o tb_eqtrk > "$out.v$variant.log" 2>&1 \
        || { echo "build failed, see $out.v$variant.log"; exit 1; }
    "$out/v$variant/tb_eqtrk" "$@" || status=1
done
exit $status
