#!/bin/sh
# byte stage against the BYTEOUT and FLUSH procedures, on random blocks with ring stalls
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/unit/byte_out}
BLOCKS=${BLOCKS:-3000}
STATES=${STATES:-2000000}
JOBS=${JOBS:-4}
mkdir -p "$WORK"

cd "$ROOT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" --top-module tb_byte_out -Mdir "$WORK/obj" \
  rtl/lane/ebc_mq_state_rom.v rtl/lane/ebc_mq_outcome.v rtl/lane/ebc_mq_interval.v rtl/lane/ebc_mq_byte_out.v \
  tests/unit/tb_byte_out.sv > "$WORK/build.log" 2>&1 || { tail -n 20 "$WORK/build.log"; exit 1; }

"$WORK/obj/Vtb_byte_out" +blocks="$BLOCKS" +states="$STATES" +verilator+seed+3 > "$WORK/run.log" 2>&1 || true
grep -E '^(mismatch|FIGURE|PASS|FAIL)' "$WORK/run.log"
grep -q '^PASS' "$WORK/run.log"
