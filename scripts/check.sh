#!/usr/bin/env bash
# Runs every CI check, several at once, and prints one verdict line per check.
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
LOGS=$BUILD/check
mkdir -p "$LOGS"

# Checks and the order their verdicts are printed in. Synthesis runs beside the simulations.
CHECKS=(lint lint-bad refmodel-test refmodel-plant match-test match-test-bad queue-store-test queue-store-test-bad credit-unit-test reg-block-test pinout-check pinout-check-bad
        timing-report-check top-test synth pack faults)

# KNOWN MISSES
# A line "check NAME REASON" in the known-misses list lets that check fail without failing
# the run. Any other first word belongs to a case runner.
KNOWN_MISSES=${KNOWN_MISSES:-tests/known_misses.txt}
listed_reason() {
  [ -f "$KNOWN_MISSES" ] || return 1
  awk -v name="$1" '$1 == "check" && $2 == name { $1 = ""; $2 = ""; sub(/^ +/, ""); print; found = 1 }
                    END { exit !found }' "$KNOWN_MISSES"
}

run_check() {
  local name=$1
  local start=$SECONDS
  if [ "$name" = faults ]; then
    python3 scripts/faults.py run --jobs 3 > "$LOGS/$name.log" 2>&1
  elif [ "$name" = pack ]; then
    # The pack reads the synthesis netlist, so it waits for the synthesis job to end
    # rather than start a second yosys run on the same folder.
    while [ ! -f "$LOGS/synth.rc" ]; do sleep 5; done
    make --no-print-directory pack > "$LOGS/$name.log" 2>&1
  else
    make --no-print-directory "$name" > "$LOGS/$name.log" 2>&1
  fi
  echo $? > "$LOGS/$name.rc"
  echo $((SECONDS - start)) > "$LOGS/$name.seconds"
}

rm -f "$LOGS"/*.rc
for name in "${CHECKS[@]}"; do
  run_check "$name" &
done
wait

passed=0
failed=0
missed=0
for name in "${CHECKS[@]}"; do
  rc=$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)
  seconds=$(cat "$LOGS/$name.seconds" 2>/dev/null || echo "?")
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
    if reason=$(listed_reason "$name"); then
      echo "PASS $name (${seconds} s, listed as a miss, now passes)"
    else
      echo "PASS $name (${seconds} s)"
    fi
  elif [ "$rc" != missing ] && reason=$(listed_reason "$name"); then
    missed=$((missed + 1))
    echo "MISS $name (exit $rc, ${seconds} s, listed: $reason), last lines of $LOGS/$name.log:"
    tail -n 8 "$LOGS/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $rc, ${seconds} s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
done

echo "checks: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
