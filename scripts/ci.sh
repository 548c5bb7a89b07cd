#!/bin/bash
# run by make ci; each step logs to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
skipped=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

skip() {
  skipped=$((skipped + 1))
  echo "SKIP $1: $2"
}

# the verdict line is read too, since a partial run exits 0
signoff_run() {
  local printed
  printed=$(mktemp)
  signoff run "$@" 2>&1 | tee "$printed"
  local status=${PIPESTATUS[0]}
  if grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$printed"; then
    status=1
  fi
  rm -f "$printed"
  return $status
}

check_passed() {
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"].get(sys.argv[2], {}).get("status") != "pass")' "$1" "$2" 2>/dev/null
}

# sources and bench
for level in ebc_lane ebc_top; do
  step "$level-function" signoff_run "signoff/$level.toml" --only lock,design,bench --out "$out/$level-function"
done

# mutants, once the bench passes on the level
for level in ebc_lane ebc_top; do
  if check_passed "$out/$level-function/report.json" bench; then
    step "$level-mutants" signoff_run "signoff/$level.toml" --only mutants --out "$out/$level-mutants"
  else
    skip "$level-mutants" "the bench does not pass yet"
  fi
done

# lane layout through global placement, and its netlist against the RTL
step lane-flow make ci-flow
step lane-equivalence make ci-equiv

# constraints and taps of every level
step ebc_lane-early signoff_run signoff/ebc_lane.toml --early build/ebc_lane/global.def --out "$out/ebc_lane-early"
step ebc_top-synthesis make synth-top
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

# reference model
step model python3 tests/test_model.py

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
