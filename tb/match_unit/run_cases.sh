#!/usr/bin/env bash
# Build the match unit testbench against RTL_DIR and run the named case files.
# A case that cannot be built or run counts as failed.
set -u

build=$1
shift

tb_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tb_dir/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
time_limit=${CASE_TIME_LIMIT:-600}
seed=${SEED:-1}
stop_on_failure=${STOP_ON_FAILURE:-0}

mkdir -p "$build/logs"

# KNOWN MISSES
# Lines read "runner case reason". Only the match runner's lines apply here,
# but every line is checked so that a broken list never passes unnoticed.
known_misses=${KNOWN_MISSES:-$root/tests/known_misses.txt}
list_errors=0
declare -A listed=()
declare -A named=()
for case_file in "$@"; do
  named[$(basename "$case_file" .txt)]=1
done

list_error() {
  echo "ERROR $known_misses: $1"
  list_errors=$((list_errors + 1))
}

if [ -n "${KNOWN_MISSES:-}" ] && [ ! -f "$known_misses" ]; then
  list_error "the file does not exist"
elif [ -f "$known_misses" ]; then
  line_number=0
  while IFS= read -r text || [ -n "$text" ]; do
    line_number=$((line_number + 1))
    [[ "$text" =~ ^[[:space:]]*(#|$) ]] && continue
    read -r runner case_name reason <<< "$text"
    if [ -z "${reason:-}" ]; then
      list_error "line $line_number needs a runner, a case name and a reason: $text"
    elif [ "$runner" != match ] && [ "$runner" != top ] && [ "$runner" != link ]; then
      list_error "line $line_number names the unknown runner '$runner'"
    elif ! [[ "$case_name" =~ ^[A-Za-z0-9_]+$ ]]; then
      list_error "line $line_number: '$case_name' is not a case name"
    elif [ "$runner" = match ]; then
      if [ ! -f "$root/tests/cases/$case_name.txt" ] && [ -z "${named[$case_name]:-}" ]; then
        list_error "line $line_number lists $case_name, which has no case file"
      elif [ -n "${listed[$case_name]:-}" ]; then
        list_error "line $line_number lists $case_name a second time"
      else
        listed[$case_name]=$reason
      fi
    fi
  done < "$known_misses"
fi

# BUILD
binary=$build/obj/Vmatch_unit
rm -f "$binary"
shopt -s nullglob
sources=("$rtl_dir"/tme_pkg.sv "$rtl_dir"/match_*pkg.sv)
for file in "$rtl_dir"/match_*.sv; do
  case "$file" in *pkg.sv) ;; *) sources+=("$file") ;; esac
done
shopt -u nullglob
built=0
if [ ! -f "$rtl_dir/match_unit.sv" ]; then
  echo "BUILD FAILED: $rtl_dir/match_unit.sv does not exist"
elif verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module match_unit -GUNIT=0 \
    --Mdir "$build/obj" -o Vmatch_unit \
    -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
    "$tb_dir/public.vlt" "${sources[@]}" \
    "$tb_dir/tb_match_unit.cpp" "$tb_dir/match_model.cpp" \
    > "$build/logs/build.log" 2>&1 && [ -x "$binary" ]; then
  built=1
else
  echo "BUILD FAILED, see $build/logs/build.log"
  grep -E '%Error|error:' "$build/logs/build.log" | head -20
fi

# CASES
passed=0
failed=0
missed=0
for case_file in "$@"; do
  name=$(basename "$case_file" .txt)
  log=$build/logs/$name.log
  reason=${listed[$name]:-}
  if [ "$built" -ne 1 ]; then
    echo "FAIL $name (not built)"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s.%N)
  timeout "$time_limit" "$binary" +case="$case_file" +seed="$seed" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(rate|latency|walk|compare|apart|outcomes|renumbering|pipeline) ' "$log" | sed 's/^/    /'
  if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^PASS '; then
    if [ -n "$reason" ]; then
      printf 'PASS %s (listed as a miss, now passes)\n    %.1f s\n' "$name" "$seconds"
    else
      printf 'PASS %s (%.1f s)\n' "$name" "$seconds"
    fi
    passed=$((passed + 1))
    continue
  fi

  if [ -n "$reason" ]; then
    echo "MISS $name (listed)"
    printf '    %.1f s, exit %d, log %s\n    listed because: %s\n' "$seconds" "$status" "$log" "$reason"
    missed=$((missed + 1))
  else
    printf 'FAIL %s (%.1f s, exit %d), log %s\n' "$name" "$seconds" "$status" "$log"
    failed=$((failed + 1))
  fi
  [ "$status" -eq 124 ] && echo "    timed out after $time_limit s"
  grep -E '^(ERROR|MISMATCH|  )' "$log" | head -30 | sed 's/^/    /'
  [ -z "$reason" ] && [ "$stop_on_failure" = 1 ] && break
done

echo "$passed passed, $failed failed, $missed listed misses"
[ "$list_errors" -gt 0 ] && echo "FAIL the known-miss list has $list_errors errors"
[ "$failed" -eq 0 ] && [ "$list_errors" -eq 0 ] && [ $((passed + missed)) -gt 0 ]
