#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
threads=${CI_THREADS:-8}
jobs=${CI_JOBS:-6}
mkdir -p "$out"
passed=0
failed=0

# Record one step's outcome
step() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, see $log"
    tail -n 15 "$log"
    failed=$((failed + 1))
  fi
}

# Start the RTL checks beside the flow, since they share no files
echo "ci: function checks started (signoff lock, design, bench, coverage, mutants)"
signoff run signoff/illimani_dpd.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/function" \
  > "$out/function.log" 2>&1 &
function_pid=$!

# Check the reference model's operators
python3 model/test_model.py > "$out/model.log" 2>&1
step "reference model self-checks" $? "$out/model.log"

# Run the flow through global placement with its own checks
make --no-print-directory THREADS="$threads" ci-place > "$out/place.log" 2>&1
place_status=$?
step "flow through global placement" $place_status "$out/place.log"

# Legalize the global placement, so that the checks see cells on their rows
if [ $place_status -eq 0 ]; then
  DATABASE=build/flow/global_place.odb LEGAL_DATABASE="$out/legal.odb" THREADS="$threads" \
    openroad -threads "$threads" -no_init -exit scripts/ci_legalize.tcl > "$out/legalize.log" 2>&1
  place_status=$?
  step "legalization of the global placement" $place_status "$out/legalize.log"
fi

# Hold constraints and taps to the limits on the placed database
if [ $place_status -eq 0 ]; then
  signoff run signoff/illimani_dpd.toml --early "$out/legal.odb" -j "$jobs" --out "$out/early" \
    > "$out/early.log" 2>&1
  step "signoff --early on the placed database" $? "$out/early.log"

  DATABASE="$out/legal.odb" BUILD_DIR=build/flow openroad -threads "$threads" -no_init -exit scripts/check_floorplan.tcl \
    > "$out/floorplan.log" 2>&1
  step "floorplan and scan targets" $? "$out/floorplan.log"
  grep -E '^(PASS|FAIL|CHECKS)' "$out/floorplan.log" || true
else
  step "signoff --early on the placed database (no database)" 1 "$out/place.log"
  step "floorplan and scan targets (no database)" 1 "$out/place.log"
fi

wait $function_pid
step "signoff function checks" $? "$out/function.log"
grep -E '^(PASS|FAIL|OPEN) ' "$out/function.log" || true

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
