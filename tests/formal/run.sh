#!/bin/bash
# Runs every proof and exits 1 unless all end PASS. With --bad it runs the variants that must fail instead, and
# exits 1 unless all end FAIL.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/formal"

expect=PASS
runs="modeler_pass:proof modeler_same:modeler_member modeler_same:modeler_stream modeler_sign:proof lane_end:proof
  lane_record:proof ring_start:proof ring_start:start_high ring_start:start_bit rate_final:proof context_left:proof
  regfile_write:proof gate_enable:proof ctrl_kind:proof reset_bypass:proof ingress_idle:proof ingress_idle:short_blocks
  recorder_end:proof rate_end:proof coder_end:proof"
if [ "${1:-}" = "--bad" ]; then
  expect=FAIL
  runs="modeler_pass:free_fields context_left:dropped_rule context_left:sign_stuck modeler_sign:dropped_rule
    regfile_write:free_passes ring_start:early_bytes rate_final:free_beats gate_enable:always_loaded
    modeler_same:modeler_member_all ctrl_kind:free_done reset_bypass:bypass_lost ingress_idle:config_gap
    ingress_idle:early_end recorder_end:free_passes recorder_end:free_zero recorder_end:zero_held rate_end:free_end
    lane_end:free_valid coder_end:twice lane_record:full_early"
fi

mkdir -p "$work/runs"
for copy in context_left context_left_sign modeler_pass regfile_write ring_start ring_start_row ring_start_high \
    ring_start_bit rate_ctrl modeler_member modeler_member_all modeler_stream ctrl_kind reset_bypass \
    reset_bypass_lost ingress_idle ingress_config ingress_short ingress_idle_short recorder_end recorder_end_held \
    byte_out_twice tile_full_early; do
  python3 "$here/mutate.py" $copy "$work/mutants/$copy.v" || exit 1
done

# the pass-register miter is proved by 2-step induction in ABC, with a base case of four frames
modeler_pass() {
  task=$1
  run="$work/runs/modeler_pass_$task"
  rm -rf "$run"
  mkdir -p "$run"
  define=""
  check="bmc3 -F 4; ind -F 2"
  if [ "$task" = free_fields ]; then
    define="-D FREE_FIELDS"
    check="bmc3 -F 12"
  fi
  (cd "$run" && yosys -ql model.log -p "read_slang --top modeler_pass $define \
      $root/rtl/lane/ebc_lane_ctrl.v $root/rtl/lane/ebc_modeler.v $work/mutants/modeler_pass.v \
      $root/rtl/lane/ebc_window.v $root/rtl/lane/ebc_context.v $root/rtl/lane/ebc_member.v \
      $here/modeler_pass.sv; prep -top modeler_pass; script $here/aiger.ys" 2> /dev/null &&
    yosys-abc -c "read_aiger model.aig; fold; strash; $check" > abc.log 2>&1) || return
  if grep -q "was asserted in frame" "$run/abc.log"; then
    echo FAIL
  elif grep -q "Networks are equivalent" "$run/abc.log"; then
    echo PASS
  fi
}

# a modeler beside a mutated copy that keeps the same state, by 2-step induction in ABC; the variant that is not
# equivalent must fail within 12 frames
modeler_same() {
  mutation=$1
  run="$work/runs/modeler_same_$mutation"
  rm -rf "$run"
  mkdir -p "$run"
  check="bmc3 -F 4; ind -F 2"
  case "$mutation" in
    *_all) check="bmc3 -F 12" ;;
  esac
  (cd "$run" && yosys -ql model.log -p "read_slang --top modeler_same \
      $root/rtl/lane/ebc_lane_ctrl.v $root/rtl/lane/ebc_modeler.v $work/mutants/$mutation.v \
      $root/rtl/lane/ebc_window.v $root/rtl/lane/ebc_context.v $root/rtl/lane/ebc_member.v \
      $here/modeler_same.sv; prep -top modeler_same; script $here/aiger.ys" 2> /dev/null &&
    yosys-abc -c "read_aiger model.aig; fold; strash; $check" > abc.log 2>&1) || return
  if grep -q "was asserted in frame" "$run/abc.log"; then
    echo FAIL
  elif grep -q "Networks are equivalent" "$run/abc.log"; then
    echo PASS
  fi
}

# the lane's pass ends under the coder's rule, by 2-step induction in ABC with a base case of four frames
lane_end() {
  task=$1
  run="$work/runs/lane_end_$task"
  rm -rf "$run"
  mkdir -p "$run"
  define=""
  check="bmc3 -F 4; ind -F 2"
  if [ "$task" = free_valid ]; then
    define="-D FREE_VALID"
    check="bmc3 -F 8"
  fi
  (cd "$run" && yosys -ql model.log -p "read_slang --top lane_end $define \
      $root/rtl/lane/ebc_lane_ctrl.v $root/rtl/lane/ebc_modeler.v $root/rtl/lane/ebc_window.v \
      $root/rtl/lane/ebc_context.v $root/rtl/lane/ebc_member.v $root/rtl/lane/ebc_step_fifo.v \
      $root/rtl/lane/ebc_recorder.v $here/pass_end_rule.sv $here/lane_end.sv; script $here/lane_end.ys" 2> /dev/null &&
    yosys-abc -c "read_aiger model.aig; fold; strash; orpos; $check" > abc.log 2>&1) || return
  if grep -q "was asserted in frame" "$run/abc.log"; then
    echo FAIL
  elif grep -q "Networks are equivalent" "$run/abc.log"; then
    echo PASS
  fi
}

# the lane's block-end records against the last beats that its tile store took, with lane_end's assertions assumed,
# by 2-step induction in ABC with a base case of four frames
lane_record() {
  task=$1
  run="$work/runs/lane_record_$task"
  rm -rf "$run"
  mkdir -p "$run"
  define=""
  store="$root/rtl/lane/ebc_tile_store.v"
  check="bmc3 -F 4; ind -F 2"
  if [ "$task" = full_early ]; then
    define="-D FULL_EARLY"
    store="$work/mutants/tile_full_early.v"
    check="bmc3 -F 12"
  fi
  (cd "$run" && yosys -ql model.log -p "read_slang --top lane_record $define \
      $root/rtl/lane/ebc_lane_ctrl.v $root/rtl/lane/ebc_modeler.v $root/rtl/lane/ebc_window.v \
      $root/rtl/lane/ebc_context.v $root/rtl/lane/ebc_member.v $root/rtl/lane/ebc_step_fifo.v \
      $root/rtl/lane/ebc_recorder.v $store $root/rtl/lane/ebc_ram_256x64.v $here/pass_end_rule.sv \
      $here/lane_end.sv $here/lane_record.sv; script $here/lane_record.ys" 2> /dev/null &&
    yosys-abc -c "read_aiger model.aig; fold; strash; orpos; $check" > abc.log 2>&1) || return
  if grep -q "was asserted in frame" "$run/abc.log"; then
    echo FAIL
  elif grep -q "Networks are equivalent" "$run/abc.log"; then
    echo PASS
  fi
}

# one step of two rate controllers from the same state, with the registers cut open, in one SAT call
rate_end() {
  task=$1
  run="$work/runs/rate_end_$task"
  rm -rf "$run"
  mkdir -p "$run"
  define=""
  if [ "$task" = free_end ]; then
    define="-D FREE_END"
  fi
  (cd "$run" && yosys -ql model.log -p "read_slang --top rate_end $define $work/mutants/rate_ctrl.v \
      $root/rtl/common/ebc_clock_gate.v $root/sim/macros/ICGx2_ASAP7_75t_R.v $here/rate_end.sv; \
      script $here/rate_end.ys" > /dev/null 2>&1)
  if grep -q "model found: FAIL" "$run/model.log"; then
    echo FAIL
  elif grep -q "no model found: SUCCESS" "$run/model.log"; then
    echo PASS
  fi
}

# one job for each run, at most three at a time
one() {
  proof=$1
  task=$2
  started=$(date +%s)
  if [ "$proof" = modeler_pass ]; then
    result=$(modeler_pass $task)
  elif [ "$proof" = modeler_same ]; then
    result=$(modeler_same $task)
  elif [ "$proof" = rate_end ]; then
    result=$(rate_end $task)
  elif [ "$proof" = lane_end ]; then
    result=$(lane_end $task)
  elif [ "$proof" = lane_record ]; then
    result=$(lane_record $task)
  else
    sby -f -d "$work/runs/${proof}_$task" $proof.sby $task > "$work/runs/${proof}_$task.log" 2>&1
    result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$work/runs/${proof}_$task.log" | tail -1)
  fi
  printf '%-14s %-14s %-8s %4d s\n' "$proof" "$task" "${result:-ERROR}" $(($(date +%s) - started)) \
    > "$work/runs/${proof}_$task.result"
}

cd "$here" || exit 1
running=0
for run in $runs; do
  if [ $running -eq 3 ]; then
    wait -n
    running=$((running - 1))
  fi
  rm -f "$work/runs/${run%%:*}_${run#*:}.result"
  one ${run%%:*} ${run#*:} &
  running=$((running + 1))
done
wait

status=0
for run in $runs; do
  line=$(cat "$work/runs/${run%%:*}_${run#*:}.result" 2>/dev/null)
  echo "${line:-${run%%:*} ${run#*:} ERROR}"
  case "$line" in
    *" $expect "*) ;;
    *) status=1 ;;
  esac
done
exit $status
