#!/bin/bash
# ============================================================================
# reset_check.sh
# Four-state reset simulation of a netlist
# ============================================================================
# Usage: tools/reset_check.sh NETLIST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
work=${RESET_WORK:-$root/build/reset}
mkdir -p "$work"

# From X, with no random start state, the kit's cell models and no timing
"$root/scripts/cell_models.sh" "$work/cells"
status=0
poppy sim -f "$work/cells/cells.f" "$netlist" "$root/tests/reset/reset_tb.sv" \
  --top reset_tb -nospecify --threads 2 --build-threads 2 > "$work/reset.log" 2>&1 || status=1
grep -v "^warning: ce_in" "$work/reset.log" | tail -12
grep -q "^reset_check PASS" "$work/reset.log" || status=1
exit $status
