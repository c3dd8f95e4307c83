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

OUT=${FOUR_STATE_OUT:-$ROOT/build/four-state/$VARIANT}
IMAGE=${FOUR_STATE_IMAGE:-$ROOT/build/flow/$VARIANT/image.json}
RUN_US=${FOUR_STATE_US:-120}
RUN_TIMEOUT=${FOUR_STATE_TIMEOUT:-10800}
DATDIR=$(yosys-config --datdir)
CELLS=$DATDIR/lattice
mkdir -p "$OUT"

fail() {
  echo "four-state-$VARIANT: FAIL $1"
  exit 1
}

[ -f "$IMAGE" ] || fail "$IMAGE is missing, run make synth-$VARIANT first"
[ -f "$CELLS/common_sim.vh" ] && [ -f "$DATDIR/simcells.v" ] || fail "the Yosys cell models are not under $DATDIR"
command -v iverilog > /dev/null || fail "iverilog is not installed"

# Write the netlist as Verilog. A planted fault swaps the flip-flop behind
# one output pin for one without a configuration value or reset.
PLANT=
EXTRA=()
if [ -n "${FOUR_STATE_PLANT:-}" ]; then
  echo "four-state-$VARIANT: planting an unreset flip-flop behind pin $FOUR_STATE_PLANT"
  FLOP="w:$FOUR_STATE_PLANT %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i"
  PLANT="select -assert-count 1 $FLOP; chtype -set TRELLIS_FF_UNRESET $FLOP;"
  EXTRA+=("$ROOT/tb/netlist/TRELLIS_FF_UNRESET.v")
fi
echo "four-state-$VARIANT: writing $IMAGE as Verilog"
yosys -q -l "$OUT/write.log" -p "read_json $IMAGE; $PLANT setparam -unset GSR t:IDDRX1F t:ODDRX1F; \
  select triller_top; write_verilog -noattr -selected $OUT/image.v" \
  || fail "yosys could not convert the netlist (see $OUT/write.log)"

# Leave the trimmed carry and sum outputs open, because a simulator refuses an output
# port tied to a constant
sed -i "s/\.\(COUT\|S0\)(1'hx)/.\1()/" "$OUT/image.v"

# Compile with the installed cell models and the project's models of the I/O
# cells, PLLs, block RAM and multipliers. This takes about half an hour.
echo "four-state-$VARIANT: compiling with Icarus Verilog"
iverilog -g2012 -DNO_INCLUDES -I"$CELLS" -o "$OUT/four_state.vvp" \
  -s tb_four_state -P tb_four_state.SHORT_HOP=$SHORT_HOP \
  "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" "$DATDIR/simcells.v" \
  "$ROOT/tb/primitives/EHXPLLL.sv" "$ROOT/tb/primitives/IDDRX1F.sv" "$ROOT/tb/primitives/ODDRX1F.sv" \
  "$ROOT/tb/netlist/DP16KD.v" "$ROOT/tb/netlist/MULT18X18D.v" "${EXTRA[@]}" \
  "$OUT/image.v" "$ROOT/tb/netlist/tb_four_state.sv" > "$OUT/compile.log" 2>&1 \
  || { grep -i error "$OUT/compile.log" | head -n 20; fail "Icarus could not compile the netlist (see $OUT/compile.log)"; }

# Run, printing the progress lines as they come
echo "four-state-$VARIANT: running $RUN_US us"
began=$SECONDS
timeout "$RUN_TIMEOUT" vvp -n "$OUT/four_state.vvp" +run_us=$RUN_US > "$OUT/run.log" 2>&1 &
runner=$!
tail -n +1 --pid=$runner -f "$OUT/run.log" | grep --line-buffered -E '^\[|PASS|FAIL'
wait $runner
rc=$?
echo "four-state-$VARIANT: finished after $(( SECONDS - began )) s, exit $rc"
[ $rc = 124 ] && fail "the run timed out after $RUN_TIMEOUT s"
[ $rc = 0 ] || fail "vvp ended with exit $rc (see $OUT/run.log)"
grep -q '^PASS four_state' "$OUT/run.log" || fail "the run did not pass (see $OUT/run.log)"
echo "four-state-$VARIANT: PASS"
