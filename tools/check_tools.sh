#!/usr/bin/env bash
# Presence check of the commands that the flow and the checks run, with the
# machine's synthesis, layout, simulation and equivalence tools among them.
# Exits 1 and names each missing command.
set -uo pipefail

missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator yosys klayout openroad sta convert; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
