#!/usr/bin/env bash
set -u

passed=0
failed=0
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "check $target: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "check $target: FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
