#!/bin/bash
# ============================================================================
# run.sh
# PTP steps at 200 us capture intervals, 8 and 4 lanes
# ============================================================================
# Usage: [THREADS=N] tests/time_step/run.sh [BUILD_DIR] [STEP_NS ...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/time_step}
shift || true
steps=${*:-40 -40 1000 -1000}
verilator=${VERILATOR:-verilator}
threads=${THREADS:-4}

# ----------------------------------------------------------------------------
# Build at each lane count
# ----------------------------------------------------------------------------

cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"
models="$models $(ls tests/lanes/cells/*.sv | tr '\n' ' ')"

start=$(date +%s)
for lanes in 8 4; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"

  # The top file is copied with another default lane count, as in tests/lanes
  python3 - design.json "$dir" "$lanes" > "$dir/files.f" <<'PY'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
build = sys.argv[2]
lanes = sys.argv[3]
for name in design["files"]:
    if os.path.basename(name) == design["top"] + ".sv":
        text = open(name).read()
        default = "parameter int RELEASE_LANES = 8"
        if text.count(default) != 1:
            sys.exit("run.sh: no single RELEASE_LANES default in " + name)
        name = os.path.join(build, os.path.basename(name))
        open(name, "w").write(text.replace(default, "parameter int RELEASE_LANES = " + lanes))
    print(name)
for name in design["bench"]["files"]:
    print(name)
PY

  echo "time_step: building $lanes lanes in $dir"
  if ! "$verilator" --binary --timing --timescale 1ns/1ps -j "$threads" \
      -Wno-fatal -Wno-lint -Wno-style \
      --top-module vxp_tb --Mdir "$dir/obj" -o bench \
      $models -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "time_step: build failed"
    exit 1
  fi
done
echo "time_step: built in $(($(date +%s) - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_step() {
  local lanes=$1
  local step=$2
  local log=$build/lanes$lanes/step_$step.log
  local begin
  begin=$(date +%s)
  "$build/lanes$lanes/obj/bench" +test=time_step +step_ns="$step" +lanes="$lanes" +period_ns="$period" \
    > "$log" 2>&1 || true
  echo $(($(date +%s) - begin)) > "$log.seconds"
}

start=$(date +%s)
for lanes in 8 4; do
  for step in $steps; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    run_step "$lanes" "$step" &
  done
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

failures=0
count=0
for lanes in 8 4; do
  for step in $steps; do
    log=$build/lanes$lanes/step_$step.log
    count=$((count + 1))
    line=$(sed -n "s/^.* ns time_step: \(step .*\)$/\1/p" "$log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    echo "time_step lanes $lanes: ${line:-no result}: ${verdict:-no verdict}  ($(cat "$log.seconds") s)"
    if [ "$verdict" != "BENCH PASS" ]; then
      failures=$((failures + 1))
    fi
  done
done

elapsed=$(($(date +%s) - start))
if [ "$failures" -ne 0 ]; then
  echo "TIME_STEP FAIL $failures of $count runs in $elapsed s"
  exit 1
fi
echo "TIME_STEP PASS $count runs in $elapsed s"
