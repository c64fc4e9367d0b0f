#!/bin/bash
set -uo pipefail
dir=$1
shift
rm -rf "$dir"
mkdir -p "$dir"

run_step() {
  local step=$1 start=$SECONDS result=failed
  if make --no-print-directory "ci-$step" > "$dir/$step.log" 2>&1 < /dev/null; then result=passed; fi
  echo "$result $((SECONDS - start))" > "$dir/$step.result"
  printf 'step %s %s in %d s\n' "$step" "$result" $((SECONDS - start))
}

# LANES
# Each argument is a lane of steps that run in order. The lanes run side by side.
for lane in "$@"; do
  ( for step in $lane; do run_step "$step"; done ) &
done
wait

# SUMMARY
passed=0
failed=0
for step in $*; do
  result=missing
  [[ -f $dir/$step.result ]] && read -r result seconds < "$dir/$step.result"
  if [[ $result == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $step $result, last lines of $dir/$step.log"
    tail -n 15 "$dir/$step.log" 2>/dev/null
  fi
done
echo "ci: $passed passed, $failed failed" | tee "$dir/summary"
[[ $failed -eq 0 ]]
