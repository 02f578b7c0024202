#!/bin/bash
# ============================================================================
# cell_models.sh
# Run-time copy of the kit's cell models
# ============================================================================
# Usage: scripts/cell_models.sh FOLDER, which then holds cells.f
set -euo pipefail

folder=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p "$folder"

# The kit models only RVT and repeats its UDPs in every file, so each
# flavour gets renamed copies and the UDPs are written once.
awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' \
  "$models"/asap7sc7p5t_INVBUF_RVT_TT_*.v > "$folder/primitives.v"
echo "$folder/primitives.v" > "$folder/cells.f"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  for flavour in L SL R; do
    copy=$folder/$(basename "${file%.v}")_$flavour.v
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$copy"
    echo "$copy" >> "$folder/cells.f"
  done
done

# Physical cells without function
for master in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
  for flavour in L SL R; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$master" "$flavour"
  done
done > "$folder/physical.v"
echo "$folder/physical.v" >> "$folder/cells.f"

echo "$platform/verilog/fakeram_256x128.v" >> "$folder/cells.f"
echo "$platform/verilog/fakeram_256x64.v" >> "$folder/cells.f"
