#!/bin/bash
# Runs every continuous-integration step, keeps going after a failure, and ends with a count.
set -u

cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# A sign-off verdict of PARTIAL or OPEN exits 0 and passes here; FAIL and ERROR do not.

# MODEL AND TEST CASES
step model_tests python3 model/test_model.py
step test_cases python3 tests/cases/generate.py --check

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
step signoff_top_function signoff run signoff/neiva_wse.toml --only lock,design,bench,mutants --out "$LOGS/signoff_neiva_wse"
step signoff_stripe_function signoff run signoff/wse_stripe.toml --only lock,design,bench --out "$LOGS/signoff_wse_stripe"

# OWN TESTS OF THE RTL
step xbar_latency make -f tests/xbar_latency/xbar_latency.mk xbar_latency XBAR_LATENCY_BUILD=build/ci/xbar_latency

# FLOW THROUGH GLOBAL PLACEMENT OF THE PARTITION, AND ITS EQUIVALENCE WITH THE RTL
step flow_partition make ci-flow

# EARLY SIGN-OFF OF EVERY LEVEL
step early_stripe signoff run signoff/wse_stripe.toml --early build/wse_stripe/global/wse_stripe.def --out "$LOGS/early_wse_stripe"
step top_synthesis make neiva_wse-synth
step early_top signoff run signoff/neiva_wse.toml --early build/neiva_wse/synth/neiva_wse.v --out "$LOGS/early_neiva_wse"

# FOUR-STATE RESET SIMULATION OF THE RTL AND OF BOTH SYNTHESIZED NETLISTS
step reset_sim make check-reset-sim

# PLACED LEVELS AGAINST THE FLOORPLAN, SCAN AND CLOCK-GATING TARGETS
step place_both make wse_stripe-place neiva_wse-place
step floorplan make check-floorplan
step clock_gating make check-clock-gating

# BOTH LEVELS TO GDS, THEN THE OWN CHECKS OF THE FINAL NETLISTS
step flow_full make wse_stripe neiva_wse
step scan_shift make check-scan-shift check-scan-shift-faults
step flat_timing make check-flat-timing

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
