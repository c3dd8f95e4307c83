#!/bin/bash
# Out-of-context synthesis and place and route of mac_top and capture_top
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/macsdram/ooc}
STEP=${1:-all}
SEEDS=${SEEDS:-1 2 3 4}
MODULES=${MODULES:-mac_top capture_top}
mkdir -p "$OUT"

COMMON="$ROOT/rtl/common/sync_bits.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/async_fifo.sv"
STANDIN=$ROOT/tb/unit_macsdram/ooc_oddr_standin.sv
MAC="$ROOT/rtl/shell/block_ram.sv $ROOT/rtl/shell/gfp_delineator.sv $ROOT/rtl/shell/pay_link_fifo.sv $ROOT/rtl/shell/pay_fifo.sv \
     $ROOT/rtl/shell/mac_tx.sv $ROOT/rtl/shell/mdio_master.sv $ROOT/rtl/shell/mac_top.sv"
CAPTURE="$ROOT/rtl/shell/mac_event_counter.sv $ROOT/rtl/shell/capture_pack.sv \
         $ROOT/rtl/shell/sdram_ctrl.sv $ROOT/rtl/shell/capture_top.sv"

# Tristate pins and I/O registers have no pad out of context, so the
# tristates become logic and the I/O register attribute is dropped here
synth() {
    echo "ooc: synthesize $1"
    yosys -q -l "$OUT/$1.synth.log" -p "read_slang $STANDIN $COMMON $2 --top $1; \
        hierarchy -top $1; proc; flatten; tribuf -formal; chformal -remove; \
        setattr -unset syn_useioff; \
        synth_ecp5 -top $1 -json $OUT/$1.json; tee -q -o $OUT/$1.stat.txt stat"
    grep -E "DP16KD|LUT4|TRELLIS_FF" "$OUT/$1.stat.txt" | sed "s/^/ooc: $1 /"
}

# Place and route every seed side by side; a missed clock is reported, not fatal
pnr() {
    local seed
    for seed in $SEEDS; do
        echo "ooc: place and route $1, seed $seed"
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --out-of-context \
            --seed "$seed" --json "$OUT/$1.json" --pre-pack "$OUT/$1.clocks.py" \
            --report "$OUT/$1.seed$seed.report.json" -l "$OUT/$1.seed$seed.pnr.log" \
            > /dev/null 2>&1 &
    done
    wait || true
    for seed in $SEEDS; do
        if ! grep -q "Max frequency for clock" "$OUT/$1.seed$seed.pnr.log"; then
            echo "ooc: $1 seed $seed did not finish"
            tail -3 "$OUT/$1.seed$seed.pnr.log"
            continue
        fi
        grep "Max frequency for clock" "$OUT/$1.seed$seed.pnr.log" | tail -n "$2" \
            | sed -E "s/^(Info|ERROR): +/ooc: $1 seed $seed /"
    done
}

# Each clock about a third above its own frequency
cat > "$OUT/mac_top.clocks.py" <<'PY'
ctx.addClock("core_clk", 100)
ctx.addClock("eth_clk", 165)
ctx.addClock("eth_clk90", 165)
PY
cat > "$OUT/capture_top.clocks.py" <<'PY'
ctx.addClock("core_clk", 100)
ctx.addClock("sdram_clk", 175)
ctx.addClock("sdram_clk_shifted", 175)
ctx.addClock("bus_clk", 67)
PY

for module in $MODULES; do
    case $module in
        mac_top)     sources=$MAC;     clocks=2 ;;
        capture_top) sources=$CAPTURE; clocks=3 ;;
        *) echo "ooc: unknown module $module"; exit 1 ;;
    esac
    if [ "$STEP" = synth ] || [ "$STEP" = all ]; then synth "$module" "$sources"; fi
    if [ "$STEP" = pnr ] || [ "$STEP" = all ]; then pnr "$module" "$clocks"; fi
done
