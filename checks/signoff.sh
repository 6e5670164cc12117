#!/bin/bash
# Builds both levels, signs each off in turn, runs the own checks on the final layouts, and
# prints a verdict for every step. It keeps going after a failure and fails at the end.
set -u

cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
ROUTE_THREADS=${ROUTE_THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
SIGNOFF_ONLY=${SIGNOFF_ONLY:-}
OUT=build/signoff_run
SUMMARY=$OUT/summary.txt

rm -rf "$OUT"
mkdir -p "$OUT"
started=$SECONDS

say() {
  echo "$*" | tee -a "$SUMMARY"
}

# A step passes on exit 0 with a passing verdict line of its own in its log, so a crash or a log
# cut short fails it. The last line that matches the first pattern is quoted, and must match the
# second.
judge() {
  local kind=$1 name=$2 status=$3 seconds=$4 log=$5 pattern=$6 passing=$7
  local line
  line=$(grep -E "$pattern" "$log" 2>/dev/null | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$line" =~ $passing ]]; then
    echo "$kind $name PASS ($seconds s): $line"
  else
    echo "$kind $name FAIL ($seconds s): exit $status, ${line:-no verdict line}, log in $log"
  fi
}

# LAYOUTS
# Stages whose inputs are unchanged are kept, so an empty build folder rebuilds everything.
say "make signoff at commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')," \
  "THREADS=$THREADS ROUTE_THREADS=$ROUTE_THREADS SIGNOFF_JOBS=$SIGNOFF_JOBS${SIGNOFF_ONLY:+ SIGNOFF_ONLY=$SIGNOFF_ONLY}"
start=$SECONDS
make THREADS="$THREADS" ROUTE_THREADS="$ROUTE_THREADS" wse_stripe neiva_wse > "$OUT/flow.log" 2>&1
status=$?
for file in build/wse_stripe/final/wse_stripe.gds build/wse_stripe/views/done.sha256 build/neiva_wse/final/neiva_wse.gds; do
  [ -s "$file" ] || { echo "missing $file" >> "$OUT/flow.log"; status=1; }
done
[ "$status" -eq 0 ] && echo "both levels to GDS, partition views written" >> "$OUT/flow.log"
say "$(judge FLOW layouts $status $((SECONDS - start)) "$OUT/flow.log" "^both levels to GDS" "^both")"

# OWN CHECKS
# Groups side by side, each of at most THREADS threads: the power check's four runs, flat timing,
# the strict antenna check, the stuck-at patterns with their simulation and timed sample (the
# generator with PATTERN_THREADS), and the rest one after another. They read only the final
# layouts, so they run beside the partition's sign-off, and the top's sign-off, which takes the
# most memory, waits for them.
final_netlists="CHECK_PARTITION_NETLIST=build/wse_stripe/patch/wse_stripe.v CHECK_TOP_NETLIST=build/neiva_wse/patch/neiva_wse.v"
final_defs="CHECK_DEF_wse_stripe=build/wse_stripe/patch/wse_stripe.def CHECK_DEF_neiva_wse=build/neiva_wse/patch/neiva_wse.def STITCHED=1"

own_check() {
  local name=$1 pattern=$2 passing=$3
  shift 3
  local log=$OUT/check_$name.log start=$SECONDS status
  make THREADS="$THREADS" "$@" > "$log" 2>&1
  status=$?
  judge CHECK "$name" $status $((SECONDS - start)) "$log" "$pattern" "$passing" > "$OUT/check_$name.verdict"
}

own_check power "^power check: " "^power check: 0 failed" check-power &
own_check flat_timing "^FLAT TIMING " "^FLAT TIMING PASS" check-flat-timing &
own_check antenna "^ANTENNA STRICT (PASS|FAIL)" "^ANTENNA STRICT PASS" check-antenna-strict &
{
  own_check patterns "^CHECK PATTERNS (PASS|FAIL)" "^CHECK PATTERNS PASS" patterns check-patterns
  own_check patterns_timed "^CHECK PATTERNS TIMED (PASS|FAIL)" "^CHECK PATTERNS TIMED PASS" check-patterns-timed
} &
{
  own_check capture_skew "^CAPTURE SKEW (PASS|FAIL)" "^CAPTURE SKEW PASS$" capture-skew
  own_check scan_shift "^SCAN SHIFT (PASS|FAIL)" "^SCAN SHIFT PASS$" check-scan-shift
  own_check reset_sim "^RESET SIM (PASS|FAIL)" "^RESET SIM PASS$" check-reset-sim $final_netlists
  own_check clock_gating "^CLOCK GATING (PASS|FAIL)" "^CLOCK GATING PASS" check-clock-gating $final_netlists
  own_check partition_unchanged "^PARTITION UNCHANGED (PASS|FAIL)" "^PARTITION UNCHANGED PASS" check-partition-unchanged
  own_check top_abstract "^TOP ABSTRACT (PASS|FAIL)" "^TOP ABSTRACT PASS" check-top-abstract
  own_check floorplan "^(wse_stripe|neiva_wse): [0-9]+ passed|^check-floorplan: failed" "^neiva_wse: [0-9]+ passed, 0 failed, 0 skipped" \
    check-floorplan $final_defs
} &

# SIGN-OFF
# One level at a time, partition first, since the top's run takes most of the memory and reads
# the partition's verdict. SIGNOFF_ONLY runs only some groups, without recording, for a trial.
for design in wse_stripe neiva_wse; do
  [ "$design" = neiva_wse ] && wait
  log=$OUT/signoff_$design.log
  if [ -n "$SIGNOFF_ONLY" ]; then
    options=(--only "$SIGNOFF_ONLY" --out "build/signoff/$design")
    accepted="PASS|PARTIAL"
  else
    options=(--record)
    accepted="PASS"
  fi
  start=$SECONDS
  signoff run "signoff/$design.toml" -j "$SIGNOFF_JOBS" "${options[@]}" > "$log" 2>&1
  status=$?
  line=$(grep -E "^SIGNOFF " "$log" | tail -n 1)
  word=$(awk '{print $2}' <<< "$line")
  if [ "$status" -eq 0 ] && [[ "$word" =~ ^($accepted)$ ]]; then
    say "SIGNOFF $design $word ($((SECONDS - start)) s): $line"
  else
    say "SIGNOFF $design FAIL ($((SECONDS - start)) s): exit $status, ${line:-no verdict line}, log in $log"
  fi
done

# The verdicts go to the summary in a fixed order, whichever group ended first.
for name in capture_skew scan_shift reset_sim flat_timing floorplan clock_gating partition_unchanged top_abstract power antenna patterns patterns_timed; do
  if [ -s "$OUT/check_$name.verdict" ]; then
    say "$(cat "$OUT/check_$name.verdict")"
  else
    say "CHECK $name FAIL: no verdict, log in $OUT/check_$name.log"
  fi
done

# RESULT
say "WALL TIME $((SECONDS - started)) s"
total=$(awk '$1 ~ /^(FLOW|SIGNOFF|CHECK)$/' "$SUMMARY" | wc -l)
failed=$(awk '$1 ~ /^(FLOW|SIGNOFF|CHECK)$/ && $3 !~ /^(PASS|PARTIAL)$/' "$SUMMARY" | wc -l)
if [ "$failed" -eq 0 ]; then
  say "MAKE SIGNOFF PASS, $total of $total steps passed, summary in $SUMMARY"
else
  say "MAKE SIGNOFF FAIL, $failed of $total steps failed, summary in $SUMMARY"
fi
[ "$failed" -eq 0 ]
