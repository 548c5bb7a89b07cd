#!/bin/bash
# Runs layout stages whose inputs changed in content since their last run, and every stage after them.
# usage: run_stages.sh STAMP_DIR PARAMS STAGE...
# each STAGE is "name|target,target,...|input input ..."; the make command is in $STAGE_MAKE
set -euo pipefail

stamp_dir=$1
params=$2
shift 2
mkdir -p "$stamp_dir"

chain=$(printf '%s' "$params" | sha256sum | cut -d' ' -f1)
stale=0
for stage in "$@"; do
  IFS='|' read -r name targets inputs <<<"$stage"
  digest=$chain
  for input in $inputs; do
    if [ ! -f "$input" ]; then
      echo "stage $name: missing input $input" >&2
      exit 1
    fi
    # paths count from the checkout, so that a clone's stamps match
    digest=$(printf '%s %s %s' "$digest" "${input#"$PWD"/}" "$(sha256sum <"$input" | cut -d' ' -f1)" | sha256sum | cut -d' ' -f1)
  done
  chain=$digest

  stamp="$stamp_dir/$name.sha256"
  if [ "$stale" = 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: unchanged"
    continue
  fi
  stale=1
  rm -f "$stamp"
  echo "stage $name: running ${targets//,/ }"
  eval "$STAGE_MAKE ${targets//,/ }"
  echo "$digest" >"$stamp"
done
