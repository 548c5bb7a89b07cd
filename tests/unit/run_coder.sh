#!/bin/sh
# coder, recorder and ring against the reference model, back to back and with random gaps
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit/coder}
mkdir -p "$build"

sets=${SETS:-"contexts overflow blocks held workload"}
for name in $sets; do
  python3 tests/unit/coder_vectors.py "$name" "$build/$name" > "$build/$name.txt"
done

iverilog -g2005 -o "$build/tb_coder" tests/unit/tb_coder.v \
  rtl/lane/ebc_mq_coder.v rtl/lane/ebc_mq_interval.v rtl/lane/ebc_mq_outcome.v rtl/lane/ebc_mq_state_rom.v rtl/lane/ebc_mq_queue.v \
  rtl/lane/ebc_mq_byte_out.v rtl/lane/ebc_recorder.v rtl/lane/ebc_ring.v rtl/lane/ebc_ram_256x32.v \
  sim/macros/fakeram7_256x32.v

passed=0
failed=0
for name in $sets; do
  for gaps in "0 0" "30 60"; do
    set -- $gaps
    log="$build/$name-$1-$2.log"
    vvp -n "$build/tb_coder" +vectors="$build/$name" +step_gap="$1" +drain_gap="$2" +seed=5 > "$log" || true
    if grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -v '^VCD' "$log" | head -20
    fi
    grep -h '^FIGURE\|^PASS\|^FAIL' "$log"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
