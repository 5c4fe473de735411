#!/bin/sh
folder=$1
table=$2
partition=$3
top=$4
macro=${5:-tb/netlist/fakeram_256x128.sv}

for file in "$partition" "$top"; do
  if [ ! -f "$file" ]; then
    echo "FAIL read latency: no netlist at $file, the layout is not finished"
    exit 1
  fi
done
scripts/simulate.sh "$folder" kvsu_latency_tb tb/netlist/kvsu_netlist_pkg.sv "$macro" tb/netlist/fakeram_256x64.sv \
  "$partition" "$top" tb/netlist/kvsu_latency_tb.sv
python3 scripts/latency_report.py "$folder/simulation.log" --table "$table" \
  --source "the netlists \`\`$(echo "$top" | sed 's|.*/build/|build/|')\`\` and \`\`$(echo "$partition" | sed 's|.*/build/|build/|')\`\` of run ${RUN_NAME:?} at commit ${COMMIT:?}"
