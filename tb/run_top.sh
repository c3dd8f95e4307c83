#!/bin/bash
# Top-level testbench runner
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
VARIANT=${1:-}
case "$VARIANT" in
  long)  SHORT_HOP=0 ;;
  short) SHORT_HOP=1 ;;
  *) echo "usage: tb/run_top.sh long|short [case ...]" >&2; exit 2 ;;
esac
shift

OUT=${TB_OUT:-$ROOT/build/verif/$VARIANT}
JOBS=${JOBS:-$(nproc)}
CASE_TIMEOUT=${CASE_TIMEOUT:-1200}
mkdir -p "$OUT"

# Pick the cases for this variant
CASES=()
if [ $# -gt 0 ]; then
  for name in "$@"; do CASES+=("$ROOT/tests/cases/${name%.scn}.scn"); done
else
  for file in "$ROOT"/tests/cases/*.scn; do
    if grep -Eq "^variants[[:space:]].*\b$VARIANT\b" "$file"; then CASES+=("$file"); fi
  done
fi
echo "tb-$VARIANT: ${#CASES[@]} cases"

# Report every case as failed when the bench cannot be built
fail_all() {
  echo "FAIL $VARIANT build: $1"
  for file in "${CASES[@]}"; do echo "FAIL $VARIANT/$(basename "$file" .scn): not run, $1"; done
  echo "0 passed, $(( ${#CASES[@]} + 1 )) failed"
  exit 1
}

# Build the model library unless one is given
if [ -z "${TRM_LIB:-}" ]; then
  echo "tb-$VARIANT: building the model library"
  TRM_LIB=$ROOT/build/model/libtrm.a
  if ! make -C "$ROOT" -s build/model/libtrm.a > "$OUT/model_build.log" 2>&1; then
    tail -n 20 "$OUT/model_build.log"
    fail_all "the model library does not build (see $OUT/model_build.log)"
  fi
fi
[ -f "$TRM_LIB" ] || fail_all "$TRM_LIB is missing"

# Collect the sources, packages first
SOURCES=()
for dir in rtl/common rtl/core rtl/shell rtl/top tb/primitives tb/models; do
  for file in $(ls "$ROOT/$dir"/*_pkg.sv 2>/dev/null); do SOURCES+=("$file"); done
done
for dir in rtl/common rtl/core rtl/shell rtl/top tb/primitives tb/models; do
  for file in $(ls "$ROOT/$dir"/*.sv 2>/dev/null | grep -v '_pkg\.sv$'); do SOURCES+=("$file"); done
done
[ -f "$ROOT/rtl/top/triller_top.sv" ] || fail_all "rtl/top/triller_top.sv is missing"

# Build the bench
echo "tb-$VARIANT: verilating tb_top with SHORT_HOP=$SHORT_HOP"
if ! verilator --binary --timing --coverage-line \
    --top-module tb_top -GSHORT_HOP=$SHORT_HOP \
    --x-assign unique --x-initial unique \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Werror-IMPLICIT \
    -I"$ROOT/rtl/core" -I"$ROOT/rtl/common" -I"$ROOT/tb/top" \
    -CFLAGS "-O2 -I$ROOT/model/include -I$ROOT/tb/top" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
    --build-jobs "$JOBS" \
    --Mdir "$OUT/obj" -o tb_top \
    "$ROOT/tb/top/tb_pkg.sv" "${SOURCES[@]}" \
    "$ROOT"/tb/top/adc_driver.sv "$ROOT"/tb/top/qspi_host.sv \
    "$ROOT"/tb/top/rgmii_monitor.sv "$ROOT"/tb/top/core_probe.sv \
    "$ROOT"/tb/top/reg_port_probe.sv \
    "$ROOT"/tb/top/tb_top.sv \
    "$ROOT"/tb/top/tb_model.cpp "$ROOT"/tb/top/tb_scenario.cpp \
    -LDFLAGS "$TRM_LIB" > "$OUT/build.log" 2>&1; then
  grep -E '%Error|error:' "$OUT/build.log" | head -n 20
  fail_all "verilator build failed (see $OUT/build.log)"
fi

# Run one case, its log beside its coverage data. Flops start at zero as they do
# after configuration of the device, not at random values.
run_case() {
  local file=$1
  local name
  name=$(basename "$file" .scn)
  local began=$SECONDS
  timeout "$CASE_TIMEOUT" "$OUT/obj/tb_top" +scenario="$file" \
    +verilator+rand+reset+0 +verilator+error+limit+1000000000 \
    +verilator+coverage+file+"$OUT/$name.dat" > "$OUT/$name.log" 2>&1
  local rc=$?
  echo $rc > "$OUT/$name.rc"
  echo "tb-$VARIANT: $name finished after $(( SECONDS - began )) s, exit $rc"
}

# Run the cases in parallel
echo "tb-$VARIANT: running ${#CASES[@]} cases, $JOBS at a time"
for file in "${CASES[@]}"; do
  rm -f "$OUT/$(basename "$file" .scn)".{log,rc,dat}
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  echo "tb-$VARIANT: starting $(basename "$file" .scn)"
  run_case "$file" &
done
wait

# Tally the cases, keeping listed misses apart
NAMES=()
for file in "${CASES[@]}"; do NAMES+=("$(basename "$file" .scn)"); done
${PYTHON:-python3} "$ROOT/tb/top/tally.py" --variant "$VARIANT" --out "$OUT" --timeout "$CASE_TIMEOUT" \
  --misses "${MISS_LIST:-$ROOT/tests/known_misses.txt}" "${NAMES[@]}"
