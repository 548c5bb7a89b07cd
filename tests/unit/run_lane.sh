#!/bin/sh
# lane testbench: model vectors, one build, each set with the clock always on and gated
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/unit/lane}
mkdir -p "$WORK"

cd "$ROOT"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_lane -Mdir "$WORK/obj" \
  rtl/common/ebc_clock_gate.v rtl/lane/*.v sim/macros/*.v tests/unit/tb_lane.v > "$WORK/build.log" 2>&1 ||
  { tail -n 20 "$WORK/build.log"; exit 1; }

# the busy set's blocks take the longest to write, so they are written while the other sets run
python3 tests/unit/lane_vectors.py busy "$WORK/busy" > "$WORK/busy_vectors.log" 2>&1 &
busy_vectors=$!

passed=0
failed=0
run() {
  if "$WORK/obj/Vtb_lane" +dir="$WORK/$1" $2 > "$WORK/$1.log" 2>&1 && grep -q '^PASS' "$WORK/$1.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(FIGURE|PASS|FAIL)' "$WORK/$1.log" | sed "s|^|$1 $2: |"
}

for set in worst mixed random; do
  python3 tests/unit/lane_vectors.py $set "$WORK/$set"
  for mode in "+cycle_limit=11500" "+gated +cut_delay=3000" "+gated +reset_after=150"; do
    run $set "$mode"
  done
done

# more random blocks, with the clock gated
for seed in 2 3 4 5 6 7 8 18; do
  python3 tests/unit/lane_vectors.py random "$WORK/random$seed" --seed $seed
  run random$seed "+gated"
done

# blocks at and past the 2,048-byte rule, and a block whose byte stage holds the loop, against the bound and the target
python3 tests/unit/lane_vectors.py overflow "$WORK/overflow"
run overflow "+cycle_limit=11500"
run overflow "+gated +cut_delay=3000"
python3 tests/unit/lane_vectors.py stall "$WORK/stall"
run stall "+cycle_limit=12890 +held_limit=1424"
run stall "+cycle_limit=11500"

# the overflow case's long block and its block with one zero corner, ended at n = 2,045 and 2,046, and the busy
# search's band block, with the modeler's busy flag watched
wait $busy_vectors || { cat "$WORK/busy_vectors.log"; exit 1; }
run busy "+busy_monitor +cycle_limit=11500"

# a block whose byte stage fills the operation queue, so that the loop waits with a step of two decisions
python3 tests/unit/lane_vectors.py queue "$WORK/queue"
run queue "+cycle_limit=11500 +queue_probe +queue_full_least=2"
run queue "+gated +queue_probe +queue_full_least=2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
