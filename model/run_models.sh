#!/bin/bash
# Protocol model checks
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=4
limit=300
mkdir -p "$build"

# Find the tools
for tool in rumur cc timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    echo "model: FAIL"
    exit 1
  fi
done
echo "model: $(rumur --version)"

# Keep the progress report short and stop at the error trace, which stays in the log.
filter='
function show(line) { print "  " line; fflush() }
/states explored/ { if (++explored % 40 == 0) show($0); next }
/liveness constraints proved/ { if (++proved % 10 == 0) show($0); next }
/error trace for/ { show($0); trace = 1; shown = 0; next }
trace && /End of the error trace/ { trace = 0; next }
trace { if (NF && ++shown <= 2) show($0); next }
NF { show($0) }
'

failed=0
summary=""

for name in ring tracker; do
  log="$build/$name.log"
  verdict=FAIL
  states="-"
  seconds="-"

  # Generate and compile the verifier
  echo "model: $name: generating verifier"
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$build/$name.c" "$root/model/$name.m" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "model: $name: rumur failed"
    summary+="$name FAIL(rumur) - -"$'\n'
    failed=1
    continue
  fi
  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log"
    echo "model: $name: compile failed"
    summary+="$name FAIL(compile) - -"$'\n'
    failed=1
    continue
  fi

  # Run it against the time limit
  echo "model: $name: checking with $threads threads, limit $limit s, log $log"
  start=$(date +%s)
  timeout "$limit" stdbuf -oL "$build/$name" > "$log" 2>&1 &
  pid=$!
  tail -n +1 --pid="$pid" -f "$log" | awk "$filter"
  wait "$pid"
  status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  states=${states:--}
  if [ "$status" -eq 124 ]; then
    echo "model: $name: did not finish within $limit s"
    verdict="FAIL(time)"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    verdict=PASS
  else
    echo "model: $name: verifier exit $status, see $log"
    verdict=FAIL
  fi
  [ "$verdict" = PASS ] || failed=1
  summary+="$name $verdict $states $seconds"$'\n'
done

# Report
echo
printf '%-10s %-14s %12s %8s\n' model result states seconds
printf '%s' "$summary" | while read -r name verdict states seconds; do
  printf '%-10s %-14s %12s %8s\n' "$name" "$verdict" "$states" "$seconds"
done
if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
