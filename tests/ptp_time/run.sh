#!/bin/bash
# ============================================================================
# run.sh
# Unit bench runs of local time against PTP time
# ============================================================================
# Usage: [THREADS=N] tests/ptp_time/run.sh [BUILD_DIR] [CASE ...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/ptp_time}
shift || true
verilator=${VERILATOR:-verilator}
threads=${THREADS:-4}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"

echo "ptp_time: building in $build"
start=$(date +%s)
if ! "$verilator" --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
    -O3 -CFLAGS -O2 --no-sched-zero-delay \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module ptp_time_tb --Mdir "$build/obj" -o bench \
    -f "$build/files.f" tests/ptp_time/ptp_time_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "ptp_time: build failed"
  exit 1
fi
echo "ptp_time: built in $(($(date +%s) - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

bench=$build/obj/bench
if [ $# -gt 0 ]; then
  cases="$*"
else
  cases=$("$bench" +list | grep -v "^- ")
fi

# The bench lists its longest cases last, so they start first
run_case() {
  local name=$1
  local begin
  begin=$(date +%s%N)
  "$bench" +case="$name" > "$build/$name.log" 2>&1 && echo 0 > "$build/$name.rc" || echo $? > "$build/$name.rc"
  echo $((($(date +%s%N) - begin) / 1000000000)) > "$build/$name.seconds"
}

start=$(date +%s)
for name in $(echo "$cases" | tr ' ' '\n' | tac); do
  rm -f "$build/$name.log" "$build/$name.rc" "$build/$name.seconds"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  run_case "$name" &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

failures=0
count=0
for name in $cases; do
  count=$((count + 1))
  line=$(grep "^ptp_time $name " "$build/$name.log" || true)
  seconds=$(cat "$build/$name.seconds" 2>/dev/null || echo "?")
  if [ -z "$line" ]; then
    echo "ptp_time $name: no result, see $build/$name.log"
    tail -3 "$build/$name.log" | sed "s/^/  /"
    failures=$((failures + 1))
    continue
  fi
  echo "$line  (${seconds} s)"
  if [ "$(cat "$build/$name.rc")" != 0 ] || [ "${line##* }" != pass ]; then
    failures=$((failures + 1))
  fi
done

elapsed=$(($(date +%s) - start))
if [ "$failures" -ne 0 ]; then
  echo "PTP_TIME FAIL $failures of $count cases in $elapsed s"
  exit 1
fi
echo "PTP_TIME PASS $count cases in $elapsed s"
