#!/usr/bin/env bash
# Combined verdict of several check runs

# Usage: combine_logs.sh LOG RUN_LOG...
# The combined log passes only when every run's log ends in PASS.
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
failed=0
{
  for run in "$@"; do
    last=$(tail -n 1 "$run" 2>/dev/null)
    case "$last" in
      PASS*) ;;
      *) failed=$((failed + 1)); last=${last:-FAIL no log} ;;
    esac
    echo "$(basename "$run" .log): $last"
  done
  figures=$(for run in "$@"; do tail -n 1 "$run" 2>/dev/null | sed 's/^\(PASS\|FAIL\) //'; done | paste -sd ';' -)
  if [ "$failed" -eq 0 ]; then
    echo "PASS $# runs: $figures"
  else
    echo "FAIL $failed of $# runs: $figures"
  fi
} > "$log"
tail -n 1 "$log"
[ "$failed" -eq 0 ]
