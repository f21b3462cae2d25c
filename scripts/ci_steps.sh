#!/usr/bin/env bash
# Continuous integration steps
# Each argument is one step, a shell command. Every step runs, and the last line counts them.
passed=0
failed=0
failures=""
for step in "$@"; do
    echo "ci: step: $step"
    start=$(date +%s)
    if bash -c "$step"; then
        passed=$((passed + 1))
        echo "ci: passed in $(( $(date +%s) - start )) s: $step"
    else
        failed=$((failed + 1))
        failures="$failures
  $step"
        echo "ci: FAILED in $(( $(date +%s) - start )) s: $step"
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
