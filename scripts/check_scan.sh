#!/bin/sh
level=$1
netlist=$2
folder=$3
partition=$4
mkdir -p "$folder"

for file in "$netlist" $partition; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan shift of $level: no netlist at $file, the layout is not finished"
    exit 1
  fi
done
if [ "$level" = kvsu ]; then
  python3 scripts/scan_chains.py "$netlist" --top kvsu --chains 40 --partition "$partition:kvsu_bank:8" \
    --plusargs "$folder/plusargs" > "$folder/chains.log"
else
  python3 scripts/scan_chains.py "$netlist" --top kvsu_bank --chains 8 --plusargs "$folder/plusargs" > "$folder/chains.log"
fi
traced=$?
grep "^FAIL" "$folder/chains.log"

scripts/simulate.sh "$folder" "${level}_scan_tb" tb/netlist/kvsu_netlist_pkg.sv tb/netlist/fakeram_256x128.sv \
  tb/netlist/fakeram_256x64.sv $partition "$netlist" tb/netlist/kvsu_scan_shift.sv "tb/netlist/${level}_scan_tb.sv" \
  -- $(cat "$folder/plusargs" 2>/dev/null)
shifted=$?

summary=$(tail -1 "$folder/chains.log")
if [ $traced -ne 0 ] || [ $shifted -ne 0 ]; then
  echo "FAIL scan shift of $level ($summary), see $folder"
  exit 1
fi
echo "PASS scan shift of $level: $summary, every chain delivers its pattern with its length and polarity, no macro enabled"
