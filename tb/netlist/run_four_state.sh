#!/bin/bash
# Four-state run of one image netlist in Icarus Verilog
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
VARIANT=${1:-}
case "$VARIANT" in
  long)  SHORT_HOP=0 ;;
  short) SHORT_HOP=1 ;;
  *) echo "usage: tb/netlist/run_four_state.sh long|short" >&2; exit 2 ;;
esac

# FOUR_STATE_START=x starts every flip-flop that has a set or reset input
# unknown instead of at its configuration value
START=${FOUR_STATE_START:-config}
case "$START" in
  config) DEFINE= ; SUFFIX= ;;
  x)      DEFINE="-D X_START" ; SUFFIX=-xstart ;;
  *) echo "FOUR_STATE_START must be config or x" >&2; exit 2 ;;
esac

OUT=${FOUR_STATE_OUT:-$ROOT/build/four-state/$VARIANT$SUFFIX}
IMAGE=${FOUR_STATE_IMAGE:-$ROOT/build/flow/$VARIANT/image.json}
RUN_US=${FOUR_STATE_US:-270}
RUN_TIMEOUT=${FOUR_STATE_TIMEOUT:-7200}
NETLIST=$ROOT/tb/netlist
DATDIR=$(yosys-config --datdir)
CELLS=$DATDIR/lattice
mkdir -p "$OUT"

fail() {
  echo "four-state-$VARIANT: FAIL $1"
  exit 1
}

[ -f "$IMAGE" ] || fail "$IMAGE is missing, run make synth-$VARIANT first"
[ -f "$CELLS/common_sim.vh" ] && [ -f "$DATDIR/simcells.v" ] || fail "the Yosys cell models are not under $DATDIR"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"

# Map LUTs, carry cells and flip-flops of a netlist to gates and flip-flop
# primitives, in one flat module that Icarus compiles in seconds. The first
# argument reads the design and prepares it for the map.
flat_netlist() {
  local prepare=$1 target=$2 log=$3
  yosys -q -l "$log" -p "$prepare; \
    techmap $DEFINE -map $NETLIST/four_state_map.v t:LUT4 t:CCU2C t:TRELLIS_FF; \
    select -assert-none t:LUT4 t:CCU2C t:TRELLIS_FF; \
    simplemap; opt_expr -keepdc; opt_clean -purge; write_verilog -noattr $target"
}

# Check the map against the installed models on a sample of every cell mode
echo "four-state-$VARIANT: checking the flat cell map against the installed models ($START start)"
flat_netlist "read_verilog $NETLIST/four_state_sample.v; rename four_state_sample four_state_sample_flat" \
  "$OUT/sample_flat.v" "$OUT/sample.log" || fail "yosys could not map the cell sample (see $OUT/sample.log)"
iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/cells.vvp" -s tb_four_state_cells \
  "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" "$NETLIST/four_state_cells.v" \
  "$NETLIST/four_state_sample.v" "$OUT/sample_flat.v" "$NETLIST/tb_four_state_cells.sv" > "$OUT/cells_compile.log" 2>&1 \
  || fail "Icarus could not compile the cell check (see $OUT/cells_compile.log)"
X_FLAG=
[ "$START" = x ] && X_FLAG=+x_start
timeout 600 vvp -n "$OUT/cells.vvp" $X_FLAG > "$OUT/cells.log" 2>&1
rc=$?
grep -E '^\[|PASS|FAIL' "$OUT/cells.log" | head -n 12
[ $rc = 0 ] || fail "the cell check ended with exit $rc (see $OUT/cells.log)"
grep -Eq '^PASS four_state_cells [0-9]+ steps, [1-9][0-9]* compares, 0 mismatches' "$OUT/cells.log" \
  || fail "the flat cells differ from the installed models (see $OUT/cells.log)"

# Flatten the image. A planted fault swaps the flip-flop behind one output
# pin for one without a configuration value or reset.
PLANT=
EXTRA=()
if [ -n "${FOUR_STATE_PLANT:-}" ]; then
  echo "four-state-$VARIANT: planting an unreset flip-flop behind pin $FOUR_STATE_PLANT"
  FLOP="w:$FOUR_STATE_PLANT %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i"
  PLANT="select -assert-count 1 $FLOP; chtype -set TRELLIS_FF_UNRESET $FLOP;"
  EXTRA+=("$NETLIST/TRELLIS_FF_UNRESET.v")
fi
echo "four-state-$VARIANT: writing $IMAGE as a flat netlist"
began=$SECONDS
RESETS="w:shell.bus_rst_n w:shell.eth_rst_n w:shell.sdram_rst_n w:core_rst_n"
flat_netlist "read_json $IMAGE; setparam -unset GSR t:IDDRX1F t:ODDRX1F; $PLANT \
  delete =* =triller_top %d; select -assert-count 4 $RESETS; setattr -set keep 1 $RESETS" \
  "$OUT/image.v" "$OUT/write.log" || fail "yosys could not convert the netlist (see $OUT/write.log)"
echo "four-state-$VARIANT: converted in $(( SECONDS - began )) s"

# Compile with the flat flip-flops and the models of the I/O cells, PLLs,
# block RAM, multipliers and distributed RAM
echo "four-state-$VARIANT: compiling with Icarus Verilog"
began=$SECONDS
iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/four_state.vvp" \
  -s tb_four_state -P tb_four_state.SHORT_HOP=$SHORT_HOP \
  "$NETLIST/four_state_cells.v" "$CELLS/common_sim.vh" "$DATDIR/simcells.v" \
  "$ROOT/tb/primitives/EHXPLLL.sv" "$ROOT/tb/primitives/DELAYG.sv" \
  "$ROOT/tb/primitives/IDDRX1F.sv" "$ROOT/tb/primitives/ODDRX1F.sv" \
  "$NETLIST/DP16KD.v" "$NETLIST/MULT18X18D.v" "${EXTRA[@]}" \
  "$OUT/image.v" "$NETLIST/tb_four_state.sv" > "$OUT/compile.log" 2>&1 \
  || { grep -i error "$OUT/compile.log" | head -n 20; fail "Icarus could not compile the netlist (see $OUT/compile.log)"; }
echo "four-state-$VARIANT: compiled in $(( SECONDS - began )) s"

# Run, printing the progress lines as they come
echo "four-state-$VARIANT: running $RUN_US us"
began=$SECONDS
timeout "$RUN_TIMEOUT" vvp -n "$OUT/four_state.vvp" +run_us=$RUN_US ${FOUR_STATE_PLUSARGS:-} > "$OUT/run.log" 2>&1 &
runner=$!
tail -n +1 --pid=$runner -f "$OUT/run.log" | grep --line-buffered -E '^\[|PASS|FAIL|^sdram_sequence'
wait $runner
rc=$?
echo "four-state-$VARIANT: finished after $(( SECONDS - began )) s, exit $rc"
[ $rc = 124 ] && fail "the run timed out after $RUN_TIMEOUT s"
[ $rc = 0 ] || fail "vvp ended with exit $rc (see $OUT/run.log)"

# Read the verdict and the SDRAM figures, and refuse anything unparsed
VERDICT='^(PASS|FAIL) four_state ([0-9]+) checks of bus pins, ([0-9]+) of eth pins, ([0-9]+) of sdram pins, ([0-9]+) unknown or failed$'
SEQUENCE='^sdram_sequence wait ([0-9]+) ns, ([0-9]+) initialization refreshes, mode set at ([0-9]+) ns, ([0-9]+) refreshes after it, longest interval ([0-9]+) ns, ([0-9]+) errors$'
[ "$(grep -Ec "$VERDICT" "$OUT/run.log")" = 1 ] || fail "no verdict line in $OUT/run.log"
[ "$(grep -Ec "$SEQUENCE" "$OUT/run.log")" = 1 ] || fail "no SDRAM sequence line in $OUT/run.log"
FINISH=$(sed -nE 's/.*\$finish called at ([0-9]+) \(1ps\).*/\1/p' "$OUT/run.log")
[ -n "$FINISH" ] || fail "the run did not reach \$finish"
read -r verdict bus eth sdram unknown <<< "$(sed -nE "s/$VERDICT/\1 \2 \3 \4 \5/p" "$OUT/run.log")"
read -r wait_ns init_refreshes mode_ns refreshes longest errors <<< "$(sed -nE "s/$SEQUENCE/\1 \2 \3 \4 \5 \6/p" "$OUT/run.log")"
[ "$verdict" = PASS ] && [ "$unknown" = 0 ] || fail "$unknown unknown outputs or failed checks (see $OUT/run.log)"
[ "$bus" -gt 0 ] && [ "$eth" -gt 0 ] && [ "$sdram" -gt 0 ] || fail "a pin group was never checked"
[ "$errors" = 0 ] && [ "$init_refreshes" = 8 ] && [ "$refreshes" -ge 1 ] \
  || fail "SDRAM sequence: $init_refreshes initialization refreshes, $refreshes after it, $errors errors"
echo "four-state-$VARIANT: PASS at $(( FINISH / 1000000 )) us, no unknown output in $bus/$eth/$sdram checks" \
  "(bus/eth/sdram), SDRAM initialized at $(( mode_ns / 1000 )) us after a $(( wait_ns / 1000 )) us wait," \
  "$refreshes refreshes after it, longest interval $longest ns"
