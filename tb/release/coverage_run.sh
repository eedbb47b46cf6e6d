#!/bin/bash
# Stands in for the coverage build of Vtb_top so that every case writes its own data file.
here=$(dirname "$0")
case_name=$(basename "${1#+case=}" .txt)
exec "$here/Vtb_top.bin" "$@" "+verilator+coverage+file+$here/data/$case_name.dat"
