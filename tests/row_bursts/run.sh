#!/bin/bash
# ============================================================================
# run.sh
# Ingress rate of bursts from due-table row 0
# ============================================================================
# Usage: [ROW_PHASES="WORDS:NS ..."] tests/row_bursts/run.sh BENCH [WORDS ...]
set -eu

bench=$1
shift
lengths=${*:-4 5 6}
log_dir=$(dirname "$bench")/row_bursts
mkdir -p "$log_dir"

if [ ! -x "$bench" ]; then
  echo "row_bursts: no bench at $bench"
  exit 1
fi

# The lead moves the release of each group against the arrival of the next,
# 6 to 8 packets ahead, and fewer than 8 measured groups make no figure.
status=0
for words in $lengths; do
  for lead in 6 7 8; do
    for seed in 1 2 3; do
      name="$words words, lead $lead, seed $seed"
      log=$log_dir/row_w${words}_l${lead}_s${seed}.log
      "$bench" +test=min_packets +row_burst_words="$words" +row_burst_lead="$lead" +seed="$seed" > "$log" 2>&1 || true
      line=$(grep -E "row bursts, [0-9]+-word packets" "$log" || true)
      rate=$(echo "$line" | sed -n 's/.*: \([0-9]*\) words in per kcycle.*/\1/p')
      groups=$(echo "$line" | sed -n 's/.* over \([0-9]*\) of .*/\1/p')
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
      if [ -z "$rate" ]; then
        echo "row_bursts $name: no rate in $log, ${verdict:-no verdict}"
        status=1
      elif [ "$rate" -ge 1000 ] && [ "$groups" -ge 8 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "row_bursts $name: $rate words per kcycle in over $groups groups, pass"
      else
        echo "row_bursts $name: $rate words per kcycle in over $groups groups, FAIL (1000, 8 groups): ${verdict:-no verdict}"
        status=1
      fi
    done
  done
done

# Groups due a fixed time from group 0's last word, one interval rounded up
# apart, so that each phase sweeps the lead by about 0.5 ns a group. Only the
# groups in before 20 slots were held are measured.
phases=${ROW_PHASES:-4:-15 4:0 4:15 4:30 5:15}
for phase in $phases; do
  words=${phase%%:*}
  due=${phase#*:}
  name="$words words due at $due ns"
  log=$log_dir/phase_w${words}_d${due}.log
  "$bench" +test=row_phases +row_burst_words="$words" +row_burst_due="$due" > "$log" 2>&1 || true
  rate=$(sed -n 's/.*row phase, .*: \([0-9]*\) words in per kcycle.*/\1/p' "$log")
  groups=$(sed -n 's/^  over \([0-9]*\) of .*/\1/p' "$log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ -z "$rate" ]; then
    echo "row_bursts $name: no rate in $log, ${verdict:-no verdict}"
    status=1
  elif [ "$verdict" = "BENCH PASS" ]; then
    echo "row_bursts $name: $rate words per kcycle in over $groups groups, pass"
  else
    echo "row_bursts $name: $rate words per kcycle in over $groups groups, FAIL: ${verdict:-no verdict}"
    status=1
  fi
done
exit $status
