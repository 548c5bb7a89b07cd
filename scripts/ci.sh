#!/bin/bash
# run by make ci; each step logs to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
began=$SECONDS

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  local verdict=PASS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  local seconds=$((SECONDS - start))
  echo "$verdict $name ($seconds s)"
  if [ $verdict = FAIL ]; then
    echo "last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
  printf '%-26s %-4s %5d s\n' "$name" "$verdict" "$seconds" >>"$out/times.txt"
}

# the verdict line is read too, since a partial run exits 0
signoff_run() {
  local printed
  printed=$(mktemp)
  signoff run "$@" -j 4 2>&1 | tee "$printed"
  local status=${PIPESTATUS[0]}
  if grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$printed"; then
    status=1
  fi
  rm -f "$printed"
  return $status
}

# sources, bench and, from RTL freeze on, coverage
for level in ebc_lane ebc_top; do
  step "$level-function" signoff_run "signoff/$level.toml" --only lock,design,bench,coverage --out "$out/$level-function"
done

# mutants: survivors beyond the bars, or a bench that fails, are open only where signoff/pending lists them
for level in ebc_lane ebc_top; do
  step "$level-mutants" signoff_run "signoff/$level.toml" --only mutants --out "$out/$level-mutants"
done

# lane layout through global placement, and its netlist against the RTL
step lane-flow make ci-flow
step lane-equivalence make ci-equiv

# constraints and taps of every level; the top is synthesized against the lane's early views
step ebc_lane-early signoff_run signoff/ebc_lane.toml --early build/ebc_lane/global.def --out "$out/ebc_lane-early"
step lane-views make abstract-lane
step ebc_top-synthesis make synth-top TOP_LANE_VIEWS=early
step ebc_top-early signoff_run signoff/ebc_top.toml --early build/ebc_top/synth/ebc_top.v --out "$out/ebc_top-early"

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
step lane-floorplan floorplan_check build/ebc_lane/global.def
step lane-floorplan-turned turned_macro_caught

# reference model and the four-state reset check
step model make model-test
step xcheck make xcheck

echo "step times:"
cat "$out/times.txt"
echo "total $((SECONDS - began)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
