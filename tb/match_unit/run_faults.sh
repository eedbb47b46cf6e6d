#!/usr/bin/env bash
# Plant each fault of the fault list in a copy of the match unit RTL and run the
# cases against it. A fault passes only when some case fails on it; a fault
# that no longer applies or does not build counts as failed.
set -u

build=$1
shift

tb_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tb_dir/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
fault_list=${FAULT_LIST:-$tb_dir/faults.txt}

passed=0
failed=0
number=0
if [ ! -f "$fault_list" ]; then
  echo "FAIL no fault list $fault_list"
  failed=1
fi

# Each fault runs in its own folder, several at once, and prints its verdict into a
# file that is read back in list order.
jobs=${FAULT_JOBS:-4}

plant_one() {
  local number=$1 file=$2 script=$3 description=$4
  local work=$build/fault_$number
  shift 4
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$rtl_dir"/tme_pkg.sv "$rtl_dir"/match_*.sv "$work/rtl/" 2>/dev/null

  # PLANT
  if [ ! -f "$work/rtl/$file" ]; then
    echo "FAIL fault $number ($description): $file does not exist" > "$work/verdict"
    return
  fi
  sed -e "$script" "$work/rtl/$file" > "$work/rtl/$file.faulty"
  if cmp -s "$work/rtl/$file" "$work/rtl/$file.faulty"; then
    echo "FAIL fault $number ($description): the edit does not apply" > "$work/verdict"
    return
  fi
  mv "$work/rtl/$file.faulty" "$work/rtl/$file"
  diff "$rtl_dir/$file" "$work/rtl/$file" > "$work/fault.diff"

  # RUN
  RTL_DIR=$work/rtl STOP_ON_FAILURE=1 CASE_TIME_LIMIT=${CASE_TIME_LIMIT:-300} \
    "$tb_dir/run_cases.sh" "$work/run" "$@" > "$work/run.log" 2>&1
  local status=$?
  local caught_by
  caught_by=$(grep -m 1 -E '^FAIL [A-Za-z0-9_]+ \(' "$work/run.log" | cut -d' ' -f2)
  {
    if grep -q '^BUILD FAILED' "$work/run.log"; then
      echo "FAIL fault $number ($description): the faulty copy does not build"
    elif grep -q '^FAIL the known-miss list' "$work/run.log"; then
      echo "FAIL fault $number ($description): the known-miss list is broken, see $work/run.log"
    elif [ "$status" -ne 0 ] && [ -n "$caught_by" ]; then
      echo "PASS fault $number ($description): caught by $caught_by"
      grep -m 2 -E '^    (MISMATCH|ERROR)' "$work/run.log"
    elif [ "$status" -ne 0 ]; then
      echo "FAIL fault $number ($description): the run failed without a failing case, see $work/run.log"
    else
      echo "FAIL fault $number ($description): every case passed"
    fi
  } > "$work/verdict"
}

while IFS=$'\t' read -r file script description; do
  case "$file" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  plant_one "$number" "$file" "$script" "$description" "$@" &
done < "${fault_list:-/dev/null}"
wait

# VERDICTS
# A fault without a verdict file counts as failed.
for index in $(seq 1 "$number"); do
  verdict=$build/fault_$index/verdict
  if [ ! -s "$verdict" ]; then
    echo "FAIL fault $index: no verdict"
    failed=$((failed + 1))
  elif head -n 1 "$verdict" | grep -q '^PASS'; then
    cat "$verdict"
    passed=$((passed + 1))
  else
    cat "$verdict"
    failed=$((failed + 1))
  fi
done

if [ "$number" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL the fault list holds no faults"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
