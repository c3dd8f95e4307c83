#!/bin/bash
# Frame path unit testbenches
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${UNIT_OUT:-$ROOT/build/frame/unit}
mkdir -p "$OUT"
RTL=$ROOT/rtl/core
FLAGS="--binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style"
CFLAGS="-O2 -std=c++17 -I$ROOT/model/include -I$ROOT/model/rx"

build() {
    local top=$1; shift
    echo "unit_frame: building $top"
    verilator $FLAGS --top-module "$top" -Mdir "$OUT/$top" -o "$top" -CFLAGS "$CFLAGS" "$@" \
        > "$OUT/$top.build.log" 2>&1 || { tail -20 "$OUT/$top.build.log"; return 1; }
}

passed=0
failed=0

run() {
    local top=$1
    echo "unit_frame: running $top"
    "$OUT/$top/$top" ${FRAME_TEST_PLANT:+ +plant} | tee "$OUT/$top.log"
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$top.log" | tail -1)
    if [ -z "$line" ]; then
        echo "unit_frame: $top ended without a result line"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

if build tb_frame $RTL/rx_params_pkg.sv $RTL/dfm_pkg.sv $RTL/qam_slice.sv $RTL/soft_demap.sv \
        $RTL/fs_sync.sv $RTL/dfm_stream.sv $RTL/dfm_control.sv $RTL/merge_fifo.sv $RTL/merge_link.sv \
        $RTL/dfm_link.sv "$ROOT/tb/unit_frame/tb_frame.sv" "$ROOT/tb/unit_frame/frame_test.cpp"; then
    run tb_frame
else
    failed=$((failed + 1))
fi

if build tb_acq $RTL/acq_seq.sv "$ROOT/tb/unit_frame/tb_acq.sv" "$ROOT/tb/unit_frame/acq_test.cpp"; then
    run tb_acq
else
    failed=$((failed + 1))
fi

if build tb_merge $RTL/merge_fifo.sv "$ROOT/tb/unit_frame/tb_merge.sv"; then
    run tb_merge
else
    failed=$((failed + 1))
fi

if build tb_regs $RTL/rx_params_pkg.sv $RTL/core_regs.sv "$ROOT/tb/unit_frame/tb_regs.sv"; then
    run tb_regs
else
    failed=$((failed + 1))
fi

echo "unit_frame: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
