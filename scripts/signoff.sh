#!/usr/bin/env bash
# =============================================================================
# signoff.sh : full rebuild and sign-off of every level
# =============================================================================
#
# Builds both levels to GDS from the committed files, runs the sign-off
# command on the partition and then on the top, the project's own checks
# and the hand-off. A level is signed off only on SIGNOFF PASS.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local key=$1
  shift
  local log=build/signoff_logs/$key.log
  mkdir -p build/signoff_logs
  echo "=== $key: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass  $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $key ($((SECONDS - start)) s)"
    tail -40 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("$key")
  fi
}

# Only a whole run that ends in SIGNOFF PASS counts here. Each run writes
# its figures to runs/signoff.csv, on SIGNOFF_JOBS cores (default: all).
signoff_pass() {
  signoff run "$@" --record -j "${SIGNOFF_JOBS:-$(nproc)}" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# -----------------------------------------------------------------------------
# Layout of both levels
# -----------------------------------------------------------------------------

step build-iqc_channel make gds-iqc_channel abstract-iqc_channel
step build-solano_iqc  make gds-solano_iqc

# -----------------------------------------------------------------------------
# Sign-off, partition first
# -----------------------------------------------------------------------------

step signoff-iqc_channel signoff_pass signoff/iqc_channel.toml --out build/signoff/iqc_channel
step signoff-solano_iqc  signoff_pass signoff/solano_iqc.toml --out build/signoff/solano_iqc

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------

for level in iqc_channel solano_iqc; do
  step floorplan-$level   make check-floorplan-$level
  step routed-$level      make check-routed-$level
  step decap-$level       make check-decap-$level
  step spares-$level      make check-spares-$level
  step sram-clock-$level  make check-sram-clock-$level
  step equivalence-$level make equivalence-$level
  step scan-shift-$level  make scan-shift-$level
  step xcheck-$level      make xcheck-$level
done
step grid-check-solano_iqc  make grid-check-solano_iqc
step grid-final-solano_iqc  make check-grid-final-solano_iqc
step strap-cover-solano_iqc make check-strap-cover-solano_iqc
step flat-timing            make check-flat-timing

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

step handoff make handoff

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
