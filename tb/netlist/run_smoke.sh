#!/bin/bash
# Netlist smoke test of one image
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VARIANT=${1:-}
case "$VARIANT" in
  long)  SHORT_HOP=0 ;;
  short) SHORT_HOP=1 ;;
  *) echo "usage: tb/netlist/run_smoke.sh long|short" >&2; exit 2 ;;
esac

CASE=${SMOKE_CASE:-clean_link}
OUT=${SMOKE_OUT:-$ROOT/build/netlist/$VARIANT}
IMAGE=${SMOKE_IMAGE:-$ROOT/build/flow/$VARIANT/image.json}

# The shell netlist alone, with the core as RTL, builds in minutes, while the
# C++ of the whole image is about 180 MB, so you can check the shell first
SHELL_ONLY=0
if [ "${SMOKE_NETLIST:-image}" = shell ]; then
  SHELL_ONLY=1
  IMAGE=${SMOKE_IMAGE:-$ROOT/build/flow/shell/shell.json}
fi
JOBS=${JOBS:-4}
CASE_TIMEOUT=${CASE_TIMEOUT:-7200}
DATDIR=$(yosys-config --datdir)
CELLS=$DATDIR/lattice
mkdir -p "$OUT"

fail() {
  echo "netlist-$VARIANT: FAIL $1"
  exit 1
}

[ -f "$IMAGE" ] || fail "$IMAGE is missing, run make synth-$VARIANT first"
[ "$SHELL_ONLY" = 1 ] && echo "netlist-$VARIANT: shell netlist with the core as RTL"
[ -f "$ROOT/tests/cases/$CASE.scn" ] || fail "tests/cases/$CASE.scn is missing"
[ -f "$CELLS/common_sim.vh" ] && [ -f "$DATDIR/simcells.v" ] || fail "the Yosys cell models are not under $DATDIR"

# Write the netlist as Verilog
echo "netlist-$VARIANT: writing $IMAGE as Verilog"
yosys -q -l "$OUT/write.log" -p "read_json $IMAGE; setparam -unset GSR t:IDDRX1F t:ODDRX1F; \
  setparam -set SHORT_HOP $SHORT_HOP t:rx_core; select triller_top; write_verilog -noattr -selected $OUT/image.v" \
  || fail "yosys could not convert the netlist (see $OUT/write.log)"

# Leave the trimmed carry and sum outputs open, because a simulator refuses an output
# port tied to a constant
sed -i "s/\.\(COUT\|S0\)(1'hx)/.\1()/" "$OUT/image.v"

# Build the model library
echo "netlist-$VARIANT: building the model library"
make -C "$ROOT" -s build/model/libtrm.a > "$OUT/model_build.log" 2>&1 \
  || fail "the model library does not build (see $OUT/model_build.log)"

BENCH=("$ROOT/tb/top/tb_pkg.sv" "$ROOT/tb/models/sdram_model.sv"
       "$ROOT/tb/top/adc_driver.sv" "$ROOT/tb/top/qspi_host.sv" "$ROOT/tb/top/rgmii_monitor.sv"
       "$ROOT/tb/netlist/tb_netlist.sv" "$ROOT/tb/top/tb_model.cpp" "$ROOT/tb/top/tb_scenario.cpp")
FLAGS=(--binary --timing --top-module tb_netlist -GSHORT_HOP=$SHORT_HOP
       --x-assign unique --x-initial unique
       --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
       -CFLAGS "-I$ROOT/model/include -I$ROOT/tb/top" --build-jobs "$JOBS"
       -LDFLAGS "$ROOT/build/model/libtrm.a")

# Build the bench on the RTL, packages first
RTL=()
for dir in rtl/common rtl/core rtl/shell rtl/top; do
  for file in $(ls "$ROOT/$dir"/*_pkg.sv 2>/dev/null); do RTL+=("$file"); done
done
for dir in rtl/common rtl/core rtl/shell rtl/top; do
  for file in $(ls "$ROOT/$dir"/*.sv 2>/dev/null | grep -v '_pkg\.sv$'); do RTL+=("$file"); done
done
echo "netlist-$VARIANT: verilating the bench on the RTL"
verilator "${FLAGS[@]}" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
  -I"$ROOT/rtl/core" -I"$ROOT/rtl/common" --Mdir "$OUT/rtl_obj" -o tb_rtl \
  "${RTL[@]}" "$ROOT"/tb/primitives/*.sv "${BENCH[@]}" > "$OUT/rtl_build.log" 2>&1 \
  || { grep -E '%Error|error:' "$OUT/rtl_build.log" | head -n 20; fail "RTL bench build failed (see $OUT/rtl_build.log)"; }

# Build the bench on the netlist, with the installed cell models and the
# project's models of the I/O cells, PLLs, block RAM and multipliers. Its C++
# is compiled with less optimisation to shorten the build.
echo "netlist-$VARIANT: verilating the bench on the netlist"
CORE=()
[ "$SHELL_ONLY" = 1 ] && for file in "${RTL[@]}"; do
  case "$file" in */rtl/common/*|*/rtl/core/*) CORE+=("$file") ;; esac
done
verilator "${FLAGS[@]}" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" +define+NETLIST +define+NO_INCLUDES \
  -I"$CELLS" -I"$ROOT/rtl/core" -I"$ROOT/rtl/common" --Mdir "$OUT/net_obj" -o tb_net "${CORE[@]}" \
  "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" "$DATDIR/simcells.v" \
  "$ROOT/tb/primitives/EHXPLLL.sv" "$ROOT/tb/primitives/DELAYG.sv" \
  "$ROOT/tb/primitives/IDDRX1F.sv" "$ROOT/tb/primitives/ODDRX1F.sv" \
  "$ROOT/tb/netlist/DP16KD.v" "$ROOT/tb/netlist/MULT18X18D.v" \
  "$OUT/image.v" "${BENCH[@]}" > "$OUT/net_build.log" 2>&1 \
  || { grep -E '%Error|error:' "$OUT/net_build.log" | head -n 20; fail "netlist bench build failed (see $OUT/net_build.log)"; }

# Run one case on a bench. SMOKE_PLUSARGS reach the netlist run only, so
# that +plant_rgmii_byte shows the check failing against a clean reference.
run_bench() {
  local name=$1
  local began=$SECONDS
  local extra=
  shift
  [ "$name" = netlist ] && extra=${SMOKE_PLUSARGS:-}
  echo "netlist-$VARIANT: running $CASE on the $name"
  timeout "$CASE_TIMEOUT" "$@" +scenario="$ROOT/tests/cases/$CASE.scn" +frames="$OUT/${name}_frames.txt" \
    +verilator+rand+reset+0 $extra > "$OUT/$name.log" 2>&1
  local rc=$?
  grep -E '(PASS|FAIL) ' "$OUT/$name.log" | sed -E "s/^.*(PASS|FAIL) /\1 $name /"
  echo "netlist-$VARIANT: $name finished after $(( SECONDS - began )) s, exit $rc"
  [ $rc = 124 ] && echo "FAIL $name timed out after $CASE_TIMEOUT s"
  return $rc
}

run_bench rtl "$OUT/rtl_obj/tb_rtl" || fail "the bench fails on the RTL (see $OUT/rtl.log)"
run_bench netlist "$OUT/net_obj/tb_net" || fail "the bench fails on the netlist (see $OUT/netlist.log)"

# Compare the frames of both runs: sent index, length and FCS state
RTL_COUNT=$(wc -l < "$OUT/rtl_frames.txt")
NET_COUNT=$(wc -l < "$OUT/netlist_frames.txt")
echo "netlist-$VARIANT: $RTL_COUNT frames from the RTL, $NET_COUNT from the netlist"
[ "$RTL_COUNT" -gt 0 ] || fail "the RTL run delivered no frame"
if ! diff <(cut -d' ' -f1-3 "$OUT/rtl_frames.txt") <(cut -d' ' -f1-3 "$OUT/netlist_frames.txt") > "$OUT/frames.diff"; then
  head -n 10 "$OUT/frames.diff"
  fail "the netlist frames differ from the RTL frames (see $OUT/frames.diff)"
fi
SHIFT=$(paste -d' ' "$OUT/rtl_frames.txt" "$OUT/netlist_frames.txt" \
  | awk '{ d = $8 - $4; if (d < 0) d = -d; if (d > m) m = d } END { print m + 0 }')
echo "netlist-$VARIANT: PASS $NET_COUNT frames equal to the RTL run, largest end-time difference $SHIFT ns"
