#!/bin/sh
# Top mutant 92 of the sign-off draw: write_fault reset to 1 instead of 0. The proof must pass, and the
# same proof must fail on irq reset to 1, which changes an output.
out=${1:-/var/cache/kvsu-build/formal}
here=$(cd "$(dirname "$0")" && pwd)

"$here/prove_mutant.sh" "$out/mutant92" "s/write_fault <= 1'b0;/write_fault <= 1'b1;/" || exit 1
if "$here/prove_mutant.sh" "$out/irq_reset" "s/irq <= 1'b0;/irq <= 1'b1;/" > "$out/irq_reset.log" 2>&1; then
  echo "FAIL mutant: the proof passed irq reset to 1, which changes an output"
  exit 1
fi
echo "PASS mutant: the proof fails as it should on irq reset to 1"
