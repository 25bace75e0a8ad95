#!/usr/bin/env bash
set -u

out_dir=$1
shift
sessions=("$@")
if [ ${#sessions[@]} -eq 0 ]; then
  sessions=(func:slow func:fast shift:slow shift:fast)
fi
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
time_limit=${FLAT_TIME_LIMIT:-1800}

if ! command -v sta > /dev/null; then
  echo "flat timing: FAIL, sta is not installed"
  exit 1
fi
mkdir -p "$out_dir"

run_session() {
  local mode=${1%:*} corner=${1#*:}
  local log=$out_dir/$mode.$corner.log
  local start=$(date +%s)
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out_dir \
    timeout "$time_limit" sta -no_init -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$out_dir/$mode.$corner.status"
}

# sessions two at a time, each on its own threads
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session "$session" &
done
wait

# A session passes only on exit 0, its own PASS line and no error in the log. A time-out, a
# crash or a missing verdict fails.
passed=0
failed=0
for session in "${sessions[@]}"; do
  mode=${session%:*}
  corner=${session#*:}
  log=$out_dir/$mode.$corner.log
  read -r status seconds < "$out_dir/$mode.$corner.status"
  grep -E "^flat $mode $corner: " "$log" | grep -vE "^flat $mode $corner: (PASS|FAIL \(.*\))$"
  verdict=$(grep -E "^flat $mode $corner: (PASS|FAIL \(.*\))$" "$log")
  errors=$(grep -cE "^Error|Segmentation|Abort" "$log")
  if [ "$status" -eq 0 ] && [ "$verdict" = "flat $mode $corner: PASS" ] && [ "$errors" -eq 0 ]; then
    echo "PASS $mode $corner ($seconds s)"
    passed=$((passed + 1))
  else
    case $status in
      124) reason="timed out after $time_limit s" ;;
      0|1) reason=${verdict#flat $mode $corner: FAIL } ;;
      *) reason="sta ended with status $status" ;;
    esac
    [ -n "$reason" ] || reason="no verdict in $log"
    [ "$errors" -eq 0 ] || reason="$reason, $errors error lines in $log"
    echo "FAIL $mode $corner ($seconds s): $reason"
    failed=$((failed + 1))
  fi
done
echo "flat timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
