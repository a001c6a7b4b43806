#!/usr/bin/env bash
# runs each make target on its own, goes on after a failure, and ends with a count
set -u
passed=0
failed=0
failed_names=()
for target in "$@"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_names+=("$target")
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
