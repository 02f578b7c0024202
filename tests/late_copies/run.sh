#!/bin/bash
# ============================================================================
# run.sh
# Ingress rate of 4-word packets with late copies
# ============================================================================
# Usage: [LATE_COPIES_BAR=N] tests/late_copies/run.sh BENCH [PERCENT ...]
set -eu

bench=$1
shift
bar=${LATE_COPIES_BAR:-990}
percents=${*:-10 20 30 50}
log_dir=$(dirname "$bench")/late_copies
mkdir -p "$log_dir"

if [ ! -x "$bench" ]; then
  echo "late_copies: no bench at $bench"
  exit 1
fi

# Specification section 15.2 holds line rate for packets of 4 words or more
# over several flows, and a late copy costs one access rather than two.
status=0
for percent in $percents; do
  log=$log_dir/late_$percent.log
  "$bench" +test=min_packets +late_percent="$percent" > "$log" 2>&1 || true
  rate=$(sed -n "s/.*$percent% late copies: \([0-9]*\) words in.*/\1/p" "$log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ -z "$rate" ]; then
    echo "late_copies $percent%: no rate in $log"
    status=1
    continue
  fi
  if [ "$rate" -ge "$bar" ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "late_copies $percent%: $rate words per kcycle in, pass"
  else
    echo "late_copies $percent%: $rate words per kcycle in, FAIL ($bar): ${verdict:-no verdict}"
    status=1
  fi
done
exit $status
