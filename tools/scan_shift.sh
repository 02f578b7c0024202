#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a layout netlist
# ============================================================================
# Usage: tools/scan_shift.sh NETLIST [ORDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
order=${2:+$(realpath "$2")}
work=${SCAN_WORK:-$root/build/scan}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$work"

# Chain table from the netlist and the record
status=0
SCAN_LAYOUT=$netlist SCAN_ORDER=$order SCAN_TABLE=$work/scan_chains.svh \
  openroad -exit "$root/scripts/scan_shift.tcl" > "$work/trace.log" 2>&1 || status=1
grep "^scan_trace\|^chain" "$work/trace.log" || true
[ -f "$work/scan_chains.svh" ] || exit 1

# Shift mode from X, with the kit's cell models and no timing
"$root/scripts/cell_models.sh" "$work/cells"
poppy sim -f "$work/cells/cells.f" "$netlist" "$root/tests/scan/scan_shift_tb.sv" \
  +incdir+"$work" --top scan_shift_tb -nospecify --threads 2 --build-threads 2 \
  > "$work/shift.log" 2>&1 || status=1
grep -v "^warning: ce_in" "$work/shift.log" | tail -20
grep -q "^scan_shift PASS" "$work/shift.log" || status=1
exit $status
