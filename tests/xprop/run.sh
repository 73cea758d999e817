#!/usr/bin/env bash
# Four-state reset check in Icarus
set -eu -o pipefail

cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

echo "xprop: compiling with Icarus"
iverilog -g2012 -o "$out/sim" -s wfq_xprop_tb "$@" \
  tests/xprop/wfq_xprop_tb.sv tests/xprop/ICGx1_ASAP7_75t_L.v tb/macros/*.v $files

echo "xprop: running"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^xprop: 1 passed, 0 failed$' "$out/sim.log"
