#!/bin/bash
# Runs every continuous-integration step, keeps going after a failure, and ends with a count.
set -u

cd "$(dirname "$0")/.."

LOGS=build/ci
# Each of the two groups below signs off with CI_JOBS cores and builds with CI_THREADS threads.
CI_JOBS=${CI_JOBS:-6}
CI_THREADS=${CI_THREADS:-4}
rm -rf "$LOGS/results"
mkdir -p "$LOGS/results"
started=$SECONDS

# A step leaves PASS or FAIL in its own result file, so that steps in background groups count.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo PASS > "$LOGS/results/$name"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo FAIL > "$LOGS/results/$name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

build() {
  make THREADS="$CI_THREADS" ROUTE_THREADS="$CI_THREADS" "$@"
}

# A sign-off verdict of PARTIAL or OPEN exits 0 and passes here; FAIL and ERROR do not.
function_checks() {
  signoff run "signoff/$1.toml" -j "$CI_JOBS" --only lock,design,bench,coverage,mutants --out "$LOGS/signoff_$1"
}

# MODEL AND TEST CASES
step model_tests python3 model/test_model.py
step test_cases python3 tests/cases/generate.py --check

# TOP LEVEL
# Its sign-off function checks, mutants and coverage included, beside the partition's group.
top_level() {
  step signoff_top_function function_checks neiva_wse
  step sram_model build sram-model sram-model-faults sram-model-bench
  step stream_pause build stream-pause stream-pause-faults
  step capture_skew build capture-skew capture-skew-fault
  step group_gates build group-gates group-gates-early-drop group-gates-spare group-gates-faults
  step atpg_tests build atpg-tests atpg-tests-fault
  step stil_cases build stil-cases
}

# PARTITION, THEN BOTH LEVELS' LAYOUTS
# The partition's function checks, its flow through global placement with its equivalence, and
# then the layouts that the top needs the partition for.
partition_and_layouts() {
  step signoff_stripe_function function_checks wse_stripe
  step xbar_latency make -f tests/xbar_latency/xbar_latency.mk xbar_latency XBAR_LATENCY_BUILD=build/ci/xbar_latency
  step flow_partition build ci-flow

  # EARLY SIGN-OFF OF EVERY LEVEL
  step early_stripe signoff run signoff/wse_stripe.toml -j "$CI_JOBS" --early build/wse_stripe/global/wse_stripe.def \
    --out "$LOGS/early_wse_stripe"
  step top_synthesis build neiva_wse-synth
  step early_top signoff run signoff/neiva_wse.toml -j "$CI_JOBS" --early build/neiva_wse/synth/neiva_wse.v \
    --out "$LOGS/early_neiva_wse"

  # FOUR-STATE RESET SIMULATION OF THE RTL AND OF BOTH SYNTHESIZED NETLISTS
  step reset_sim build check-reset-sim

  # PLACED LEVELS AGAINST THE FLOORPLAN, SCAN AND CLOCK-GATING TARGETS
  step place_both build wse_stripe-place neiva_wse-place
  step floorplan build check-floorplan
  step clock_gating build check-clock-gating

  # BOTH LEVELS TO GDS, THEN THE OWN CHECKS OF THE FINAL NETLISTS
  step flow_full build wse_stripe neiva_wse
  step scan_shift build check-scan-shift check-scan-shift-faults
  step flat_timing build check-flat-timing
}

# The groups write their own logs, which are shown in turn once both have ended.
top_level > "$LOGS/group_neiva_wse.log" 2>&1 &
partition_and_layouts > "$LOGS/group_wse_stripe.log" 2>&1 &
wait
cat "$LOGS/group_neiva_wse.log" "$LOGS/group_wse_stripe.log"

# COUNT
expected="model_tests test_cases signoff_top_function sram_model stream_pause capture_skew group_gates atpg_tests stil_cases signoff_stripe_function xbar_latency flow_partition early_stripe
  top_synthesis early_top reset_sim place_both floorplan clock_gating flow_full scan_shift flat_timing"
passed=0
failures=""
for name in $expected; do
  if [ "$(cat "$LOGS/results/$name" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failures="$failures $name"
  fi
done
failed=$(wc -w <<< "$failures")
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed, in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
