#!/usr/bin/env bash
# The eighth routed ECO round of a level (flow/eco_mend.tcl): its edits, then the router's route
# of the changed and long nets among the others, in up to ATTEMPTS attempts: an attempt whose
# router stops on a pin without access point (DRT-1231) names that pin's net in
# build/LEVEL/mend/access.txt and exits with 3, and the next attempt routes that net again too;
# then extraction and report. FROM = route starts at the route step, with the edit step's files
# and access.txt of an earlier run kept.
# usage: flow/mend_route.sh LEVEL BUILD_LEVEL_DIR THREADS ATTEMPTS [FROM]
set -euo pipefail
level=$1
build=$2
threads=$3
attempts=$4
from=${5:-edit}
dir=$build/mend
run() {
  local step=$1 log=$2
  env MEND_STEP="$step" LEVEL="$level" THREADS="$threads" \
    openroad -no_init -no_splash -exit flow/eco_mend.tcl > "$build/$log.log" 2>&1
}
fail() {
  tail -n 40 "$build/$1.log"
  exit 1
}
if [ "$from" = edit ]; then
  rm -rf "$dir"
  run edit 5_10_mend_edit || fail 5_10_mend_edit
elif [ "$from" != route ] || [ ! -s "$dir/edit.odb" ]; then
  echo "mend_route.sh: FROM is edit, or route with $dir/edit.odb in place" >&2
  exit 1
fi
grep -hE "^routed mend|^routed ECO" "$build/5_10_mend_edit.log" | grep -v "^routed mend: long net "
attempt=1
while :; do
  log=5_10_mend_route
  [ "$attempt" -gt 1 ] && log=5_10_mend_route$attempt
  rc=0
  run route "$log" || rc=$?
  grep -h "^routed mend" "$build/$log.log" || true
  if [ "$rc" -eq 0 ]; then
    break
  fi
  if [ "$rc" -ne 3 ] || [ "$attempt" -ge "$attempts" ]; then
    fail "$log"
  fi
  attempt=$((attempt + 1))
done
run report 5_10_mend_report || fail 5_10_mend_report
run timing 5_10_mend_timing || fail 5_10_mend_timing
grep -hE "^routed mend|^routed ECO|^port registers of" "$build/5_10_mend_timing.log"
