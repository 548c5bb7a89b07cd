#!/bin/bash
# run by make ci; each step logs to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
began=$SECONDS

# jobs of the sign-off runs on the CI machine's 15 cores: the top's mutants are the longest step and get the most,
# the lane's mutants and the function checks share 4 with each other, and the flow's tools take 4 threads of their own
TOP_MUTANT_JOBS=${TOP_MUTANT_JOBS:-7}
CHECK_JOBS=${CHECK_JOBS:-4}

# a step's verdict and log tail are printed in one write, so that the groups below do not interleave inside it
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=PASS
  if ! "$@" >"$out/$name.log" 2>&1; then
    verdict=FAIL
  fi
  local seconds=$((SECONDS - start))
  local report="$verdict $name ($seconds s): $*"
  if [ $verdict = FAIL ]; then
    report+=$'\n'"last lines of $out/$name.log:"$'\n'"$(tail -n 25 "$out/$name.log")"
  fi
  printf '%s\n' "$report"
  printf '%-26s %-4s %5d s\n' "$name" "$verdict" "$seconds" >>"$out/times.txt"
}

# the verdict line is read too, since a partial run exits 0
signoff_run() {
  local jobs=$1
  shift
  local printed
  printed=$(mktemp)
  signoff run "$@" -j "$jobs" 2>&1 | tee "$printed"
  local status=${PIPESTATUS[0]}
  if grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$printed"; then
    status=1
  fi
  rm -f "$printed"
  return $status
}

# floorplan and scan targets on the placed lane, and a turned tile buffer that must be caught
floorplan_check() {
  CHECK_LEVEL=lane CHECK_DEF=$1 openroad -exit -no_init scripts/check_floorplan.tcl
}
turned_macro_caught() {
  sed -E '/ fakeram_256x64 \+ (FIXED|PLACED|FIRM)/s/\) FN ;/) N ;/' build/ebc_lane/global.def >"$out/turned.def"
  if floorplan_check "$out/turned.def" >"$out/turned.txt" 2>&1; then
    return 1
  fi
  grep "^FAIL macro_orientation" "$out/turned.txt"
}

# mutants of the top: survivors beyond the bars, or a bench that fails, are open only where signoff/pending lists them
top_mutants() {
  step ebc_top-mutants signoff_run "$TOP_MUTANT_JOBS" signoff/ebc_top.toml --only mutants --out "$out/ebc_top-mutants"
}

# sources, bench and coverage of both levels, then the lane's mutants
function_checks() {
  for level in ebc_lane ebc_top; do
    step "$level-function" signoff_run "$CHECK_JOBS" "signoff/$level.toml" --only lock,design,bench,coverage \
      --out "$out/$level-function"
  done
  step ebc_lane-mutants signoff_run "$CHECK_JOBS" signoff/ebc_lane.toml --only mutants --out "$out/ebc_lane-mutants"
}

# the lane's layout through global placement with its equivalence, constraints and taps of every level (the top is
# synthesized against the lane's early views), then the model and its busy-flag search, the mutant proofs, the
# four-state reset check and the unit benches
flow_checks() {
  step lane-flow make ci-flow
  step lane-equivalence make ci-equiv
  step ebc_lane-early signoff_run "$CHECK_JOBS" signoff/ebc_lane.toml --early build/ebc_lane/global.def \
    --out "$out/ebc_lane-early"
  step lane-views make abstract-lane
  step ebc_top-synthesis make synth-top TOP_LANE_VIEWS=early
  step ebc_top-early signoff_run "$CHECK_JOBS" signoff/ebc_top.toml --early build/ebc_top/synth/ebc_top.v \
    --out "$out/ebc_top-early"
  step lane-floorplan floorplan_check build/ebc_lane/global.def
  step lane-floorplan-turned turned_macro_caught
  step model make model-test
  step busy-search python3 tests/busy_search.py
  step formal make formal
  step xcheck make xcheck
  step lane-unit bash tests/unit/run_lane.sh
  step byte-stage bash tests/unit/run_byte_out.sh
  step coder-unit bash tests/unit/run_coder.sh
}

# the three groups share no files, so they run side by side
top_mutants &
function_checks &
flow_checks &
wait

# a step that printed no verdict counts as failed
steps=19
counted=$(wc -l <"$out/times.txt")
passed=$(grep -c ' PASS ' "$out/times.txt")
failed=$((steps - passed))
echo "step times:"
cat "$out/times.txt"
echo "total $((SECONDS - began)) s"
echo "$passed passed, $failed failed ($counted of $steps steps reported)"
[ $failed -eq 0 ]
