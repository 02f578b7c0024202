#!/bin/bash
# ============================================================================
# run.sh
# Sustained-rate bench runs at a chosen release lane count
# ============================================================================
# Usage: [DESIGN_JSON=FILE] tests/lanes/run.sh [LANES] [BUILD_DIR] [TEST ...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-4}
build=${2:-$root/build/lanes/lanes$lanes}
shift $(($# < 2 ? $# : 2))
tests=${*:-one_row workload}
verilator=${VERILATOR:-verilator}
threads=${THREADS:-4}

# The due table is read in rows of 4, 8 or 16 flows
case "$lanes" in
  4 | 8 | 16) ;;
  *)
    echo "run.sh: no release lane count $lanes (4, 8 or 16)"
    exit 1
    ;;
esac

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------

cd "$root"
design_file=${DESIGN_JSON:-design.json}
mkdir -p "$build"
build=$(cd "$build" && pwd)
# The bench may not override the design's parameters, so the top file is
# copied into the build folder with another default lane count
python3 - "$design_file" "$build" "$lanes" > "$build/sources.txt" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
build = sys.argv[2]
lanes = sys.argv[3]
bench = design["bench"]
print(design["clocks"][0]["period_ns"])
print(bench["top"])
for name in design["files"]:
    if os.path.basename(name) == design["top"] + ".sv":
        text = open(name).read()
        default = "parameter int RELEASE_LANES = 8"
        if text.count(default) != 1:
            sys.exit("run.sh: no single RELEASE_LANES default in " + name)
        name = os.path.join(build, os.path.basename(name))
        open(name, "w").write(text.replace(default, "parameter int RELEASE_LANES = " + lanes))
    print(name)
for name in bench["files"]:
    print(name)
EOF
period=$(sed -n 1p "$build/sources.txt")
top=$(sed -n 2p "$build/sources.txt")
sed -n '3,$p' "$build/sources.txt" > "$build/files.f"

# Macro and kit cell models stand in front of the design files
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"
models="$models $(ls tests/lanes/cells/*.sv | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "lanes $lanes: building in $build"
if ! "$verilator" --binary --timing --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/obj" -o bench \
    $models -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "lanes $lanes: build failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
for test in $tests; do
  log=$build/$test.log
  # one_row sends one burst per due-table row, so it needs the lane count
  "$build/obj/bench" +test="$test" +lanes="$lanes" +period_ns="$period" > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(grep -v "^- " "$log" | tail -1 || true)
  case "$test" in
    one_row)
      grep "burst [0-9]:" "$log" | sed "s/^/  /" || true
      figure=$(sed -n "s/^one_row \([0-9]*\) words per kcycle.*/\1/p" "$log")
      text="$figure words per kcycle out"
      ;;
    workload)
      figure=$(sed -n "s/^FIGURE egress_words_per_kcycle //p" "$log")
      ingress=$(sed -n "s/^FIGURE ingress_words_per_kcycle //p" "$log")
      text="$ingress words per kcycle in, $figure out"
      ;;
    *)
      figure=none
      text=
      ;;
  esac
  if [ -z "$figure" ]; then
    text="no throughput figure"
    status=1
  fi
  echo "lanes $lanes test=$test: ${text:+$text: }${verdict:-no verdict}"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done
exit $status
