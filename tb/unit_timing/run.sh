#!/bin/sh
# Build and run the timing testbenches of both variants.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/timing}/unit
cycles_long=${CYCLES:-120000}
cycles_short=${CYCLES:-60000}
mkdir -p "$out"

# RTL_DIR points at a copy of rtl/core when a planted fault is checked
core=${RTL_DIR:-$root/rtl/core}
rtl="$core/rx_params_pkg.sv $core/mf_rrc.sv $core/tr_interp.sv $core/tr_loop.sv
     $core/hdr_corr.sv $core/tr_chain.sv $core/align_buffer.sv $core/align_pace.sv $core/mon_link.sv"
cflags="-O2 -std=c++17 -I$root/model/include -I$root/model/rx -I$root/tb/unit_timing"

status=0
logs=
for variant in 0 1; do
    echo "== timing testbench, SHORT_HOP=$variant"
    rm -rf "$out/timing_$variant"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -O2 --top-module tb_timing \
        -GSHORT_HOP=$variant -GCYCLES=$(if [ $variant = 0 ]; then echo $cycles_long; else echo $cycles_short; fi) \
        -CFLAGS "$cflags" --Mdir "$out/timing_$variant" -o tb_timing \
        $rtl "$root/tb/unit_timing/tb_timing.sv" \
        "$root/tb/unit_timing/tb_timing.cpp" "$root/model/rx/tr_dpi.cpp" > "$out/build_timing_$variant.log" 2>&1 \
        || { echo "build failed, see $out/build_timing_$variant.log"; exit 1; }
    "$out/timing_$variant/tb_timing" > "$out/timing_$variant.log" 2>&1 || status=1
    cat "$out/timing_$variant.log"
    logs="$logs $out/timing_$variant.log"

    # Chains skewed to the limit of the alignment and past it
    for skew in 184 232; do
        echo "== timing testbench, SHORT_HOP=$variant, chain skew $skew symbols"
        "$out/timing_$variant/tb_timing" +skew=$skew +cycles=${SKEW_CYCLES:-40000} \
            > "$out/timing_${variant}_skew$skew.log" 2>&1 || status=1
        grep -v 'header hit' "$out/timing_${variant}_skew$skew.log"
        logs="$logs $out/timing_${variant}_skew$skew.log"
    done
done

echo "== monitor testbench"
rm -rf "$out/monitor"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM -O2 --top-module tb_monitor \
    -CFLAGS "$cflags" --Mdir "$out/monitor" -o tb_monitor \
    $rtl "$root/tb/unit_timing/tb_monitor.sv" \
    "$root/model/rx/tr_dpi.cpp" > "$out/build_monitor.log" 2>&1 \
    || { echo "build failed, see $out/build_monitor.log"; exit 1; }
"$out/monitor/tb_monitor" > "$out/monitor.log" 2>&1 || status=1
cat "$out/monitor.log"

echo "== header threshold sweep"
g++ $cflags -o "$out/hdr_sweep" "$root/tb/unit_timing/hdr_sweep.cpp" > "$out/build_sweep.log" 2>&1 \
    || { echo "build failed, see $out/build_sweep.log"; exit 1; }
"$out/hdr_sweep" > "$out/sweep.log" 2>&1 || status=1
cat "$out/sweep.log"

# Sum the closing lines, a missing one counts as a failure
total=$(cat $logs "$out/monitor.log" "$out/sweep.log" |
    awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3; n++ }
         END { if (n != 8) f++; print p + 0, f + 0 }')
set -- $total
echo "timing units: $1 passed, $2 failed"
[ "$2" = 0 ] || status=1
exit $status
