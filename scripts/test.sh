#!/usr/bin/env bash
# runs each CI step as a make target, prints one line a step and a total
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
for step in "$@"; do
  log=build/ci/$step.log
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result  $step  $(( $(date +%s) - start )) s"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
