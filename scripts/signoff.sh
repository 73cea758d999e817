#!/usr/bin/env bash
# Whole sign-off
set -u -o pipefail

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
extra=${SIGNOFF_ARGS:-}
passed=0
failed=0
names=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Accept SIGNOFF PASS, and OPEN while every miss is listed in signoff/pending
signoff_whole() {
  signoff run signoff/wfq.toml -j "$jobs" $extra 2>&1 | tee build/signoff.log
  tail -n 1 build/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# Build the layout to GDS; without it nothing below can run
mkdir -p build
if ! make --no-print-directory flow-final gds; then
  echo "signoff: the flow did not reach GDS"
  exit 1
fi

# Each own check and its failing cases are steps of their own, so that the
# failing cases run even where the check itself fails on the layout
step signoff signoff_whole
step scan make --no-print-directory check-scan
step scan-cases make --no-print-directory test-check-scan
step reset make --no-print-directory check-reset
step reset-cases make --no-print-directory test-check-reset
step clock-layers make --no-print-directory check-clock-layers
step clock-layers-cases make --no-print-directory test-check-clock-layers
step targets make --no-print-directory check-targets
step targets-cases make --no-print-directory test-check-targets
step cells make --no-print-directory count-cells
step floorplan make --no-print-directory check-floorplan
step floorplan-cases make --no-print-directory test-check-floorplan
step xprop tests/xprop/run.sh

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
  exit 1
fi
