#!/bin/sh
set -e
out=$1
edit=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
slave=$root/rtl/top/kvsu_axi_slave.sv

rm -rf "$out"
mkdir -p "$out/src"
if [ -n "$edit" ]; then
  sed -f "$edit" "$slave" > "$out/src/kvsu_axi_slave.sv"
  if cmp -s "$slave" "$out/src/kvsu_axi_slave.sv"; then
    echo "FAIL clear spacing: $edit changed nothing in the slave"
    exit 1
  fi
else
  cp "$slave" "$out/src/"
fi
cp "$root/rtl/common/kvsu_clock_gate.sv" "$here/icg_model.sv" "$here/kvsu_axi_slave_clear_spacing.sv" "$out/src/"

cat > "$out/clear_spacing.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal icg_model.sv kvsu_clock_gate.sv kvsu_axi_slave.sv kvsu_axi_slave_clear_spacing.sv
prep -top kvsu_axi_slave_clear_spacing

[files]
src/icg_model.sv
src/kvsu_clock_gate.sv
src/kvsu_axi_slave.sv
src/kvsu_axi_slave_clear_spacing.sv
SBY

cd "$out"
timeout 600 sby -f clear_spacing.sby > sby.log 2>&1 || true
if grep -q "DONE (PASS" sby.log; then
  echo "PASS clear spacing: every clear lasts one axi_clk cycle and follows the one before by three or more"
elif grep -q "DONE (FAIL" sby.log; then
  grep "failed assertion" sby.log
  echo "FAIL clear spacing: counterexample, two clears closer than three axi_clk cycles in $out/clear_spacing/engine_0/trace.vcd"
  exit 1
else
  grep "summary\|ERROR" sby.log | head -8
  echo "FAIL clear spacing: the proof did not finish; see $out/sby.log"
  exit 1
fi
