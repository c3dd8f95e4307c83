#!/bin/sh
# Build and run the I/Q correction update testbench.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/iq}/unit
mkdir -p "$out"

# RTL_DIR points at a copy of rtl/ when a planted fault is checked
rtl=${RTL_DIR:-$root/rtl}
sources="$rtl/shell/shell_pkg.sv $rtl/common/reset_sync.sv $rtl/common/sync_bits.sv $rtl/common/async_fifo.sv
         $rtl/common/reg_crossing.sv $rtl/shell/adc_capture.sv $rtl/shell/iq_correct.sv $rtl/shell/adc_chain.sv
         $rtl/shell/shell_regs.sv $root/tb/primitives/DELAYG.sv $root/tb/primitives/IDDRX1F.sv"

echo "== I/Q correction update testbench"
rm -rf "$out/obj"
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_iq \
    -Mdir "$out/obj" -o tb_iq $sources "$root/tb/unit_iq/tb_iq.sv" > "$out/build.log" 2>&1 \
    || { echo "build failed, see $out/build.log"; exit 1; }
status=0
"$out/obj/tb_iq" > "$out/iq.log" 2>&1 || status=1
cat "$out/iq.log"

# A missing closing line counts as a failure
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/iq.log" || status=1
exit $status
