#!/usr/bin/env bash
# Control unit test
set -eu -o pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-/var/cache/wfq-control}
rtl=${RTL_DIR:-rtl}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
mkdir -p "$build"

# Lint the control units
for unit in wfq_csr wfq_cdc wfq_counters; do
  echo "lint $unit"
  verilator --lint-only -Wall --top-module "$unit" "$rtl/wfq_sync.sv" "$rtl/$unit.sv"
done

# Build the testbench with a random start state
echo "build $build/obj"
verilator --binary --timing --sched-zero-delay --timescale 1ps/1ps -j 2 \
  --x-assign unique --x-initial unique \
  --top-module control_tb --Mdir "$build/obj" \
  "$rtl/wfq_sync.sv" "$rtl/wfq_reset_sync.sv" "$rtl/wfq_csr.sv" "$rtl/wfq_cdc.sv" \
  "$rtl/wfq_counters.sv" tests/control/control_tb.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# Run each seed
passed=0
failed=0
for seed in $seeds; do
  log=$build/seed$seed.log
  if "$build/obj/Vcontrol_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 &&
     grep -q '^control: PASS' "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: $(grep -E 'checks, [0-9]+ failed' "$log")"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL"
    grep -E '^FAIL|Fatal|Error' "$log" | head -n 5
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
