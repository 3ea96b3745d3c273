#!/usr/bin/env bash
# Runs each landing check as a make target, keeps its log, and ends on the count of passed and failed checks
set -u
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  echo "$result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
