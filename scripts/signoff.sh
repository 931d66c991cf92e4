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

# Steps that run beside the others, judged when collected
background_keys=()
background_step() {
  local key=$1
  shift
  mkdir -p build/signoff_logs
  echo "=== $key (in the background): $*"
  rm -f "build/signoff_logs/$key.status"
  ( start=$SECONDS
    "$@" >"build/signoff_logs/$key.run.log" 2>&1
    echo "$? $((SECONDS - start))" >"build/signoff_logs/$key.status" ) &
  background_keys+=("$key")
}

collect_background() {
  wait
  local key status seconds
  for key in "${background_keys[@]}"; do
    status=1
    seconds="?"
    [ -s "build/signoff_logs/$key.status" ] && read -r status seconds <"build/signoff_logs/$key.status"
    echo "      $key ran ${seconds} s"
    step "$key" sh -c "tail -40 build/signoff_logs/$key.run.log; exit $status"
  done
  background_keys=()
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

# The base of revision 2 is release 1.2, rebuilt exactly
step base-solano_iqc   make check-base-solano_iqc

# Revision 2: the patched copy of the RTL, its netlist and the patched top
step build-solano_iqc_eco make eco-source synth-solano_iqc_eco gds-solano_iqc_eco

# -----------------------------------------------------------------------------
# Sign-off, partition first
# -----------------------------------------------------------------------------

# The tops read the partition's run, and run side by side on half the
# cores each.
step signoff-iqc_channel signoff_pass signoff/iqc_channel.toml --out build/signoff/iqc_channel
signoff_top() {
  SIGNOFF_JOBS=$(( ${SIGNOFF_JOBS:-$(nproc)} / 2 )) signoff_pass "$@"
}
background_step signoff-solano_iqc     signoff_top signoff/solano_iqc.toml --out build/signoff/solano_iqc
background_step signoff-solano_iqc_eco signoff_top signoff/solano_iqc_eco.toml --out build/signoff/solano_iqc_eco
collect_background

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

# The same checks on the patched top of revision 2
step floorplan-solano_iqc_eco   make check-floorplan-solano_iqc_eco
step routed-solano_iqc_eco      make check-routed-solano_iqc_eco
step decap-solano_iqc_eco       make check-decap-solano_iqc_eco
step spares-solano_iqc_eco      make check-spares-solano_iqc_eco
step sram-clock-solano_iqc_eco  make check-sram-clock-solano_iqc_eco
step equivalence-solano_iqc_eco make equivalence-solano_iqc_eco
step scan-shift-solano_iqc_eco  make scan-shift-solano_iqc_eco
step xcheck-solano_iqc_eco      make xcheck-solano_iqc_eco
step grid-final-solano_iqc_eco  make check-grid-final-solano_iqc_eco
step strap-cover-solano_iqc_eco make check-strap-cover-solano_iqc_eco
step flat-timing-eco            make check-flat-timing-eco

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
