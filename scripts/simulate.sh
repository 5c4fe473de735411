#!/bin/sh
folder=$1
bench=$2
shift 2
mkdir -p "$folder"
cat "$CELL_MODELS" > "$folder/files.f"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  echo "$1" >> "$folder/files.f"
  shift
done
[ "$1" = "--" ] && shift

# a bench passes on a clean exit with its PASS line
$SIMULATE -f "$folder/files.f" --top "$bench" "$@" > "$folder/simulation.log" 2>&1
status=$?
grep -v "^chain \|^READ \|^APPEND " "$folder/simulation.log" | grep "FAIL\|FAULT\|ERROR\|error:" | head -20
[ $status -eq 0 ] && grep -q "^PASS" "$folder/simulation.log"
