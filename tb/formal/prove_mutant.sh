#!/bin/sh
# Proves that an edit of the AXI slave changes none of its outputs, from registers at zero and under
# any inputs, the reset among them. Usage: prove_mutant.sh FOLDER SED_EXPRESSION
set -e
out=$1
edit=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$out"
mkdir -p "$out/src"
sed "$edit" "$root/rtl/top/kvsu_axi_slave.sv" | sed 's/^module kvsu_axi_slave /module kvsu_axi_slave_mutant /' \
  > "$out/src/kvsu_axi_slave_mutant.sv"
changed=$(diff "$root/rtl/top/kvsu_axi_slave.sv" "$out/src/kvsu_axi_slave_mutant.sv" | grep -c '^<' || true)
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant: the edit changed $((changed - 1)) lines of the slave, not one"
  exit 1
fi
cp "$root/rtl/top/kvsu_axi_slave.sv" "$root/rtl/common/kvsu_clock_gate.sv" "$here/icg_model.sv" \
  "$here/kvsu_axi_slave_miter.sv" "$out/src/"

cat > "$out/mutant.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal icg_model.sv kvsu_clock_gate.sv kvsu_axi_slave.sv kvsu_axi_slave_mutant.sv kvsu_axi_slave_miter.sv
prep -top kvsu_axi_slave_miter
zinit -all

[files]
src/icg_model.sv
src/kvsu_clock_gate.sv
src/kvsu_axi_slave.sv
src/kvsu_axi_slave_mutant.sv
src/kvsu_axi_slave_miter.sv
SBY

cd "$out"
if timeout 600 sby -f mutant.sby > sby.log 2>&1 && grep -q "DONE (PASS" sby.log; then
  echo "PASS mutant: no output of the slave changes ($edit)"
else
  grep "summary\|DONE\|ERROR\|Assert" sby.log | head -8
  echo "FAIL mutant: an output of the slave can change, or the proof did not finish ($edit); see $out/sby.log"
  exit 1
fi
