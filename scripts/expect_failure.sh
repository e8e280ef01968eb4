#!/usr/bin/env bash
# Run a check that must fail, and fail for the stated reason
set -uo pipefail
reason=$1
shift

echo "expect_failure: running $*"
output=$("$@" 2>&1)
status=$?
echo "$output" | grep -E "FAIL|failed" || true
if [ $status -eq 0 ]; then
  echo "expect_failure: FAIL, the check passed on a bad input"
  exit 1
fi
if ! echo "$output" | grep -qF -- "$reason"; then
  echo "expect_failure: FAIL, the check failed, but not with: $reason"
  exit 1
fi
echo "expect_failure: PASS, the check failed with: $reason"
