#!/usr/bin/env bash
# make signoff: both levels from their sources to GDS and sign-off, then the project's own scripts.
# Steps that read different files run side by side: the partition's sign-off and scripts while the
# top is built, and the top's scripts beside its sign-off. Flat timing and the IR budget, which read
# both levels' sign-off folders, wait for both. Every step runs, each into its own log; a step whose
# inputs failed fails in turn. The summary counts the steps in the order of SIGNOFF_STEPS.
# usage: scripts/make_signoff.sh OUT_DIR STEP...   (MAKE names the make to call)
set -u
out=$1
shift
steps=("$@")
make=${MAKE:-make}
mkdir -p "$out"
for name in "${steps[@]}"; do
  rm -f "$out/$name.status"
done

step() {
  local name=$1 start
  start=$(date +%s)
  # a step whose level's stages failed is not run, since its make would build those stages again,
  # side by side with the other steps of that level
  local needs
  for needs in ${NEEDS[$name]:-}; do
    if [ "$(cat "$out/$needs.status" 2>/dev/null)" != pass ]; then
      echo fail > "$out/$name.status"
      echo "$needs did not pass, so $name was not run" > "$out/$name.log"
      echo "FAIL $name (not run: $needs did not pass)"
      return
    fi
  done
  if $make --no-print-directory "$name" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    echo fail > "$out/$name.status"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
}

# the stages that each step reads
declare -A NEEDS=(
  [signoff-port]=stages-port [utilization-port]=stages-port [scan-shift-port]=stages-port
  [four-state-port]=stages-port [stages-top]=stages-port [signoff-top]=stages-top
  [slvt-final]="stages-port stages-top" [channels-top]=stages-top [scan-shift-top]="stages-port stages-top"
  [four-state-top]="stages-port stages-top" [flat-timing]="signoff-port signoff-top"
  [ir-budget]="signoff-port signoff-top"
)

# the partition's stages first, in one make, so that no stage is built by two makes at once
step stages-port
( step signoff-port; step utilization-port; step scan-shift-port; step four-state-port ) &
port_group=$!
step stages-top
# the top's sign-off judges the partition's GDS by the partition's own finished run (its levels
# check), which an unfinished run beside it has emptied: the partition's steps end first
wait $port_group
step signoff-top &
top_signoff=$!
( step slvt-final; step channels-top; step scan-shift-top; step four-state-top ) &
top_scripts=$!
wait $top_signoff
step flat-timing &
flat=$!
step ir-budget
wait $flat
wait $top_scripts

passed=0
failed=0
for name in "${steps[@]}"; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo "not run")
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name ($status), end of $out/$name.log:"
    tail -n 20 "$out/$name.log" 2>/dev/null
  fi
done
echo "signoff: $passed passed, $failed failed"
test $failed -eq 0
