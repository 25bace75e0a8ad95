#!/usr/bin/env bash
# Passes of the kept route (flow/kept_route.tcl): the changed nets are routed with every other wire
# kept; a kept net that a pass's markers touch is cleared and routed again in the next pass, up to
# three passes, and the last pass's routes are spliced into the patched layout.
# usage: flow/kept_route.sh LEVEL KEPT_DIR LOG_PREFIX THREADS
set -euo pipefail
level=$1
dir=$2
logs=$3
threads=$4
run() {
  local mode=$1 log=$2
  shift 2
  env "$@" KEPT_MODE="$mode" KEPT_DIR="$dir" LEVEL="$level" THREADS="$threads" \
    openroad -no_init -no_splash -exit flow/kept_route.tcl > "$log" 2>&1 || { tail -n 40 "$log"; exit 1; }
}
for pass in 1 2 3; do
  iterations=20
  [ "$pass" = 3 ] && iterations=64
  run convert "${logs}_convert_$pass.log"
  run route "${logs}_route_$pass.log" KEPT_ITERATIONS=$iterations
  grep -h "^kept route" "${logs}_convert_$pass.log" "${logs}_route_$pass.log"
  if [ -s "$dir/rip.txt" ]; then
    cat "$dir/rip.txt" >> "$dir/changed.txt"
  else
    break
  fi
done
run splice "${logs}_splice.log"
grep -h "^kept route" "${logs}_splice.log"
