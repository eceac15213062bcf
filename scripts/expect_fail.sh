#!/usr/bin/env bash
# Bad-input demonstration

# Usage: expect_fail.sh LOG PATTERN COMMAND...
# Passes when the check fails for the expected reason: the log ends in FAIL and
# holds PATTERN, so a tool error does not count as a demonstration.
set -u
log=$1
pattern=$2
shift 2
"$@"
status=$?
last=$(tail -n 1 "$log" 2>/dev/null)
if [ "$status" -ne 0 ] && [[ "$last" == FAIL* ]] && grep -aqE -- "$pattern" "$log"; then
  echo "demonstration passed: the check failed as expected ($last)"
  exit 0
fi
echo "demonstration FAILED: exit status $status, last line '$last', pattern '$pattern' $(grep -aqE -- "$pattern" "$log" && echo found || echo missing)"
exit 1
