#!/bin/sh
# byte stage, one operation at a time against the BYTEOUT procedure, from random reachable coder states
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/unit/byte_step}
TRIALS=${TRIALS:-20000000}
mkdir -p "$WORK"

cd "$ROOT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_byte_step -Mdir "$WORK/obj" \
  rtl/lane/ebc_mq_state_rom.v rtl/lane/ebc_mq_outcome.v rtl/lane/ebc_mq_interval.v rtl/lane/ebc_mq_byte_step.v \
  tests/unit/tb_byte_step.sv > "$WORK/build.log" 2>&1 || { tail -n 20 "$WORK/build.log"; exit 1; }

"$WORK/obj/Vtb_byte_step" +trials="$TRIALS" +verilator+seed+3 > "$WORK/run.log" 2>&1 || true
grep -E '^(mismatch|FIGURE|PASS|FAIL)' "$WORK/run.log"
grep -q '^PASS' "$WORK/run.log"
