#!/bin/sh
what=$1
folder=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "FAIL four-state reset of the $what: no file at $file, the layout is not finished"
    exit 1
  fi
done
if scripts/simulate.sh "$folder" kvsu_reset_tb tb/netlist/kvsu_netlist_pkg.sv tb/netlist/fakeram_256x128.sv \
    tb/netlist/fakeram_256x64.sv "$@" tb/netlist/kvsu_reset_tb.sv; then
  echo "PASS four-state reset of the $what: no control output is unknown after reset"
else
  echo "FAIL four-state reset of the $what, see $folder/simulation.log"
  exit 1
fi
