#!/bin/bash
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
timeout "${RUN_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?
grep "^\(PASS\|FAIL\|N/A\) \|^$name \(PASS\|FAIL\)" "$log"

# A tool that stops or runs out of time before its verdict, or prints none, fails the check.
if [ "$status" -ne 0 ]; then
  grep -q "^$name FAIL" "$log" || echo "$name FAIL: stopped with status $status, see $log" | tee -a "$log"
  exit 1
fi
if ! grep -q "^$name PASS" "$log"; then
  echo "$name FAIL: no verdict, see $log" | tee -a "$log"
  exit 1
fi
