#!/usr/bin/env bash
# The eleventh routed ECO round of a level (flow/eco_repeat.tcl): its edit, then the route of the
# named nets in up to ATTEMPTS attempts (an attempt that stops on a pin without access point
# exits with 3 and names that pin's net for the next), then extraction and report.
# usage: flow/repeat_route.sh LEVEL BUILD_LEVEL_DIR THREADS ATTEMPTS
set -euo pipefail
level=$1
build=$2
threads=$3
attempts=$4
run() {
  local step=$1 log=$2
  env REPEAT_STEP="$step" LEVEL="$level" THREADS="$threads" \
    openroad -no_init -no_splash -exit flow/eco_repeat.tcl > "$build/$log.log" 2>&1
}
fail() {
  tail -n 40 "$build/$1.log"
  exit 1
}
rm -rf "$build/repeat"
run edit 5_13_repeat_edit || fail 5_13_repeat_edit
grep -h "^routed repeat" "$build/5_13_repeat_edit.log"
attempt=1
while :; do
  log=5_13_repeat_route
  [ "$attempt" -gt 1 ] && log=5_13_repeat_route$attempt
  rc=0
  run route "$log" || rc=$?
  grep -h "^routed repeat" "$build/$log.log" || true
  if [ "$rc" -eq 0 ]; then
    break
  fi
  if [ "$rc" -ne 3 ] || [ "$attempt" -ge "$attempts" ]; then
    fail "$log"
  fi
  attempt=$((attempt + 1))
done
run report 5_13_repeat_report || fail 5_13_repeat_report
run timing 5_13_repeat_timing || fail 5_13_repeat_timing
grep -hE "^routed ECO|^port registers of" "$build/5_13_repeat_timing.log"
