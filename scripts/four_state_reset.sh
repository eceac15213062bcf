#!/usr/bin/env bash
# Four-state reset simulation

# Usage: four_state_reset.sh DESIGN_JSON BENCH TOP WORK_DIR [RTL_FILE REPLACEMENT]
set -euo pipefail
design=$1
bench=$2
top=$3
work=$4
project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"

# List the RTL, with one file swapped for a bad-input run
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ $# -ge 6 ]; then
  echo "replacing $5 by $6"
  files=$(echo " $files " | sed "s| $5 | $6 |")
  echo " $files " | grep -q " $6 " || { echo "RESULT FAIL replacement not in the file list"; exit 1; }
fi

# Compile with the bench's own clock gate and SRAM models
mkdir -p "$work"
echo "compiling $top"
iverilog -g2012 -gsupported-assertions -o "$work/$top.vvp" -s "$top" \
  tb/kuusamo_icg_model.v tb/kuusamo_sram_models.v $files "$bench" > "$work/$top.compile.log" 2>&1 || {
  grep -v 'constant selects in always_\* processes' "$work/$top.compile.log" | tail -n 20
  echo "RESULT FAIL compile error"
  exit 1
}

# Only Icarus's note on constant selects in always blocks is expected
if grep -v 'constant selects in always_\* processes' "$work/$top.compile.log" | grep -q .; then
  grep -v 'constant selects in always_\* processes' "$work/$top.compile.log" | head -n 20
  echo "RESULT FAIL unexpected compiler messages"
  exit 1
fi

echo "simulating"
vvp -n "$work/$top.vvp" | tee "$work/$top.sim.log"
