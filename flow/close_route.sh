#!/usr/bin/env bash
# The sixth routed ECO round of a level (flow/eco_close.tcl): its edits, the kept route of the
# changed nets (flow/kept_route.sh), then up to PASSES seam passes, each of which checks the last
# pass's layout with the router's design rule check and routes the nets of every marker that the
# first ECO's layout did not have again, with every other wire kept; then extraction and report.
# usage: flow/close_route.sh LEVEL BUILD_LEVEL_DIR THREADS PASSES
set -euo pipefail
level=$1
build=$2
threads=$3
passes=$4
dir=$build/kept_close
run() {
  local step=$1 log=$2
  shift 2
  env "$@" CLOSE_STEP="$step" LEVEL="$level" THREADS="$threads" \
    openroad -no_init -no_splash -exit flow/eco_close.tcl > "$build/$log.log" 2>&1 || { tail -n 40 "$build/$log.log"; exit 1; }
}
rm -rf "$dir"
run baseline 5_8_close_baseline
grep -h "^routed close" "$build/5_8_close_baseline.log"
run edit 5_8_close_edit
grep -hE "^routed close|^routed ECO" "$build/5_8_close_edit.log"
pass=1
while :; do
  flow/kept_route.sh "$level" "$dir/pass$pass" "$build/5_8_close_route$pass" "$threads"
  if [ "$pass" -le "$passes" ]; then
    run seam "5_8_close_seam$pass" CLOSE_PASS=$pass CLOSE_NEXT=1
  else
    run seam "5_8_close_seam$pass" CLOSE_PASS=$pass
  fi
  grep -h "^routed close" "$build/5_8_close_seam$pass.log"
  if [ -s "$dir/pass$((pass + 1))/changed.txt" ]; then
    pass=$((pass + 1))
  else
    break
  fi
done
run report 5_8_close_report CLOSE_PASS=$pass
run timing 5_8_close_timing
grep -hE "^routed close|^routed ECO|^port registers of" "$build/5_8_close_timing.log"
