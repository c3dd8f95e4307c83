#!/bin/sh
# Build and run the shell smoke test with Verilator.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
OUT=${OUT:-$ROOT/build/shell/smoke}
mkdir -p "$OUT"
files="$RTL/shell/shell_pkg.sv"
for f in "$RTL"/common/*.sv "$RTL"/shell/*.sv; do
    [ "$f" = "$RTL/shell/shell_pkg.sv" ] || files="$files $f"
done
echo "building the smoke test in $OUT"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module shell_smoke_tb -Mdir "$OUT" -o shell_smoke \
    $files "$RTL/top/rx_shell.sv" "$ROOT"/tb/primitives/*.sv "$ROOT/tb/shell_smoke/shell_smoke_tb.sv" \
    > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
echo "running"
"$OUT/shell_smoke"
