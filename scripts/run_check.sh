#!/usr/bin/env bash
# Own check runner

# Usage: run_check.sh LOG SECONDS COMMAND...
# The command prints "RESULT PASS|FAIL figure" last. Anything else, a crash or
# a time-out, leaves FAIL as the log's last line.
set -u
log=$1
seconds=$2
shift 2
mkdir -p "$(dirname "$log")"
rm -f "$log"

echo "check: $*" > "$log"
echo "started $(date -u +%FT%TZ)" >> "$log"
timeout --kill-after=30 "$seconds" "$@" >> "$log" 2>&1
status=$?

result=$(grep -a '^RESULT ' "$log" | tail -n 1)
results=$(grep -ac '^RESULT ' "$log")
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  verdict="FAIL time-out after $seconds s"
elif [ "$status" -ne 0 ] && [ -z "$result" ]; then
  verdict="FAIL tool exit status $status, no result"
elif [ -z "$result" ]; then
  verdict="FAIL no result line"
elif [ "$results" -ne 1 ]; then
  verdict="FAIL $results result lines"
elif [ "$status" -ne 0 ]; then
  verdict="FAIL tool exit status $status (${result#RESULT })"
else
  verdict=${result#RESULT }
fi
case "$verdict" in
  PASS*) ;;
  FAIL*) ;;
  *) verdict="FAIL unparsed result: $verdict" ;;
esac

echo "finished $(date -u +%FT%TZ), exit status $status" >> "$log"
echo "$verdict" >> "$log"
echo "$(basename "$log" .log): $verdict"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
