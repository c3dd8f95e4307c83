#!/bin/bash
# Full-length rate runner
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VARIANT=${1:-}
MODE=${2:-}
CASE=${3:-}
case "$VARIANT" in
  long)  SHORT_HOP=0 ;;
  short) SHORT_HOP=1 ;;
  *) echo "usage: tb/rates/run.sh long|short rate|fill case [plusarg ...]" >&2; exit 2 ;;
esac
case "$MODE" in
  rate|fill) ;;
  *) echo "usage: tb/rates/run.sh long|short rate|fill case [plusarg ...]" >&2; exit 2 ;;
esac
shift 3
SCENARIO=$ROOT/tests/cases/${CASE%.scn}.scn
[ -f "$SCENARIO" ] || { echo "FAIL rates-$VARIANT: $SCENARIO is missing"; exit 1; }

OUT=${RATES_OUT:-$ROOT/build/rates}/$VARIANT
THREADS=${RATES_THREADS:-1}
JOBS=${RATES_JOBS:-4}
RUN_TIMEOUT=${RATES_TIMEOUT:-5400}
NAME=$(basename "$SCENARIO" .scn)
LABEL=${RATES_LABEL:-$NAME}
mkdir -p "$OUT"

# Build the model library unless one is given
if [ -z "${TRM_LIB:-}" ]; then
  echo "rates-$VARIANT: building the model library"
  TRM_LIB=$ROOT/build/model/libtrm.a
  if ! make -C "$ROOT" -s build/model/libtrm.a > "$OUT/model_build.log" 2>&1; then
    tail -n 20 "$OUT/model_build.log"
    echo "FAIL rates-$VARIANT/$LABEL: the model library does not build (see $OUT/model_build.log)"
    exit 1
  fi
fi
[ -f "$TRM_LIB" ] || { echo "FAIL rates-$VARIANT/$LABEL: $TRM_LIB is missing"; exit 1; }

# Collect the sources, packages first
SOURCES=()
for dir in rtl/common rtl/core rtl/shell rtl/top tb/primitives tb/models; do
  for file in $(ls "$ROOT/$dir"/*_pkg.sv 2>/dev/null); do SOURCES+=("$file"); done
done
for dir in rtl/common rtl/core rtl/shell rtl/top tb/primitives tb/models; do
  for file in $(ls "$ROOT/$dir"/*.sv 2>/dev/null | grep -v '_pkg\.sv$'); do SOURCES+=("$file"); done
done

# Build the bench without coverage or trace, on the threads given
echo "rates-$VARIANT: verilating tb_rates with SHORT_HOP=$SHORT_HOP on $THREADS threads"
began=$SECONDS
if ! verilator --binary --timing -O3 --threads "$THREADS" \
    --top-module tb_rates -GSHORT_HOP=$SHORT_HOP \
    --x-assign unique --x-initial unique \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Werror-IMPLICIT \
    -I"$ROOT/rtl/core" -I"$ROOT/rtl/common" -I"$ROOT/tb/top" -I"$ROOT/tb/rates" \
    -CFLAGS "-O2 -I$ROOT/model/include -I$ROOT/model/src -I$ROOT/tb/top" \
    -MAKEFLAGS "OPT_FAST=-O3 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
    --build-jobs "$JOBS" \
    --Mdir "$OUT/obj" -o tb_rates \
    "$ROOT/tb/top/tb_pkg.sv" "${SOURCES[@]}" \
    "$ROOT"/tb/top/adc_driver.sv "$ROOT"/tb/top/qspi_host.sv \
    "$ROOT"/tb/top/rgmii_monitor.sv "$ROOT"/tb/top/core_probe.sv \
    "$ROOT"/tb/top/reg_port_probe.sv \
    "$ROOT"/tb/rates/sdram_meter.sv "$ROOT"/tb/rates/tb_rates.sv \
    "$ROOT"/tb/top/tb_model.cpp "$ROOT"/tb/top/tb_scenario.cpp "$ROOT"/tb/rates/rates_model.cpp \
    -LDFLAGS "$TRM_LIB" > "$OUT/build.log" 2>&1; then
  grep -E '%Error|error:' "$OUT/build.log" | head -n 20
  echo "FAIL rates-$VARIANT/$LABEL: verilator build failed (see $OUT/build.log)"
  exit 1
fi
echo "rates-$VARIANT: bench built in $(( SECONDS - began )) s"

# Run the case and show its log as it runs. Flops start at zero as they do
# after configuration.
LOG=$OUT/$LABEL.log
echo "rates-$VARIANT: running $NAME ($MODE), log in $LOG"
began=$SECONDS
timeout "$RUN_TIMEOUT" stdbuf -oL "$OUT/obj/tb_rates" +scenario="$SCENARIO" +mode="$MODE" "$@" \
  +verilator+rand+reset+0 +verilator+error+limit+1000000000 2>&1 | tee "$LOG"
rc=${PIPESTATUS[0]}
seconds=$(( SECONDS - began ))

# Report the verdict
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$LOG" | tail -n 1)
echo "rates-$VARIANT: $LABEL ran $seconds s, exit $rc"
if [ -z "$summary" ]; then
  [ "$rc" = 124 ] && echo "FAIL rates-$VARIANT/$LABEL timed out after $RUN_TIMEOUT s" \
                  || echo "FAIL rates-$VARIANT/$LABEL ended without a summary (exit $rc)"
  exit 1
fi
echo "$summary"
[ "$rc" = 0 ] && [ "${summary#* passed, }" = "0 failed" ] && [ "${summary%% passed*}" != 0 ]
