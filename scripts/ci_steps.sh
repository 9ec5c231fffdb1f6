#!/usr/bin/env bash
# Run named check steps and count them
# Each argument is "name=command". Every step runs even after a failure.
set -u
passed=0
failed=0
failures=()
for step in "$@"; do
  name="${step%%=*}"
  command="${step#*=}"
  start=$(date +%s)
  echo "=== step $name: $command"
  if bash -c "$command"; then
    passed=$((passed + 1))
    echo "=== step $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step $name FAILED in $(( $(date +%s) - start )) s"
  fi
done
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
