#!/usr/bin/env bash
# =============================================================================
# ci.sh : integration checks of every landing
# =============================================================================
#
# Each step runs even when an earlier one failed. A failed step whose key is
# listed in signoff/pending counts as a known miss; any other failure fails
# the run.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
known=0
failures=()

pending_has() {
  grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  mkdir -p build/ci
  echo "=== $key: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass  $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif pending_has "$key"; then
    echo "miss  $key ($((SECONDS - start)) s), listed in signoff/pending"
    tail -5 "$log" | sed 's/^/      /'
    known=$((known + 1))
  else
    echo "FAIL  $key ($((SECONDS - start)) s)"
    tail -30 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("$key")
  fi
}

# A sign-off run passes on PASS, OPEN or PARTIAL; FAIL and ERROR stop it.
signoff_step() {
  signoff run "$@"
}

# Long steps run beside the others and are judged at the end
background_keys=()
background_step() {
  local key=$1
  shift
  mkdir -p build/ci
  echo "=== $key (in the background): $*"
  rm -f "build/ci/$key.status"
  ( start=$SECONDS
    "$@" >"build/ci/$key.run.log" 2>&1
    echo "$? $((SECONDS - start))" >"build/ci/$key.status" ) &
  background_keys+=("$key")
}

collect_background() {
  wait
  local key status seconds
  for key in "${background_keys[@]}"; do
    status=1
    seconds="?"
    [ -s "build/ci/$key.status" ] && read -r status seconds <"build/ci/$key.status"
    echo "      $key ran ${seconds} s"
    step "$key" sh -c "tail -40 build/ci/$key.run.log; exit $status"
  done
}

# -----------------------------------------------------------------------------
# Reference model and the bank SRAM model
# -----------------------------------------------------------------------------

step model make model-check
step sram-model make sram-model-check

# -----------------------------------------------------------------------------
# Mutants at both levels, four threads each, beside the rest
# -----------------------------------------------------------------------------

background_step signoff-mutants-iqc_channel \
  signoff_step signoff/iqc_channel.toml --only mutants -j 4 --out build/signoff/ci_mutants_iqc_channel
background_step signoff-mutants-solano_iqc \
  signoff_step signoff/solano_iqc.toml --only mutants -j 4 --out build/signoff/ci_mutants_solano_iqc

# -----------------------------------------------------------------------------
# Function: lock, design and bench at both levels
# -----------------------------------------------------------------------------

step signoff-function-iqc_channel \
  signoff_step signoff/iqc_channel.toml --only lock,design,bench --out build/signoff/ci_function_iqc_channel
step signoff-function-solano_iqc \
  signoff_step signoff/solano_iqc.toml --only lock,design,bench --out build/signoff/ci_function_solano_iqc
step eco-source make eco-source synth-solano_iqc_eco
background_step signoff-function-solano_iqc_eco \
  signoff_step signoff/solano_iqc_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_solano_iqc_eco

# Line and branch coverage of the bench, at least 90% at each level
step signoff-coverage-iqc_channel \
  signoff_step signoff/iqc_channel.toml --only coverage --out build/signoff/ci_coverage_iqc_channel
step signoff-coverage-solano_iqc \
  signoff_step signoff/solano_iqc.toml --only coverage --out build/signoff/ci_coverage_solano_iqc

# -----------------------------------------------------------------------------
# Flow at full size, as far as it goes
# -----------------------------------------------------------------------------

step flow-iqc_channel make gds-iqc_channel abstract-iqc_channel
step routed-iqc_channel make check-routed-iqc_channel
step flow-solano_iqc make place-solano_iqc
step route-solano_iqc make finish-solano_iqc
step routed-solano_iqc make check-routed-solano_iqc
step flow-solano_iqc_eco make layout-solano_iqc_eco
step routed-solano_iqc_eco make check-routed-solano_iqc_eco

# -----------------------------------------------------------------------------
# Constraints and taps on each placed level
# -----------------------------------------------------------------------------

step early-iqc_channel \
  signoff_step signoff/iqc_channel.toml --early build/iqc_channel/6_placed.def --out build/signoff/ci_early_iqc_channel
step early-solano_iqc \
  signoff_step signoff/solano_iqc.toml --early build/solano_iqc/3_place.def --out build/signoff/ci_early_solano_iqc

# -----------------------------------------------------------------------------
# Equivalence of the last netlist of each level with the RTL
# -----------------------------------------------------------------------------

step equivalence-iqc_channel make equivalence-iqc_channel
step equivalence-solano_iqc make equivalence-solano_iqc
step equivalence-solano_iqc_eco make equivalence-solano_iqc_eco

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

step floorplan-iqc_channel make check-floorplan-iqc_channel
step floorplan-solano_iqc make check-floorplan-solano_iqc

collect_background

echo
if [ $known -gt 0 ]; then
  echo "known misses: $known (signoff/pending)"
fi
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
