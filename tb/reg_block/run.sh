#!/bin/bash
# Build the register block testbench on the given RTL and run it on every seed.
# With BAD_INPUT set, the seeds run with that plusarg and must stop on the
# assertion message given in BAD_MESSAGE.
set -u
build=$1
seeds=$2
shift 2
bad_input=${BAD_INPUT:-}
bad_message=${BAD_MESSAGE:-}
mkdir -p "$build"
rm -f "$build/Vtb_reg_block"
if ! verilator --binary --timing -j 3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module tb_reg_block --Mdir "$build/obj" -o ../Vtb_reg_block \
     "$@" tb/reg_block/tb_reg_block.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL reg_block testbench does not build"
  exit 1
fi
status=0
for seed in $seeds; do
  log="$build/seed$seed.log"
  timeout 600 "$build/Vtb_reg_block" "+seed=$seed" ${bad_input:+"+$bad_input"} > "$log" 2>&1
  if [ -n "$bad_input" ]; then
    if grep -q "$bad_message" "$log" && ! grep -q "^REG BLOCK PASS" "$log"; then
      echo "CAUGHT bad input $bad_input, seed $seed"
    else
      echo "MISSED bad input $bad_input, seed $seed, see $log"
      status=1
    fi
  elif grep -q "^REG BLOCK PASS" "$log" && ! grep -q "%Error" "$log"; then
    echo "PASS reg_block seed $seed"
  else
    echo "FAIL reg_block seed $seed, see $log"
    grep -m 10 "FAIL\|%Error" "$log"
    status=1
  fi
done
exit $status
