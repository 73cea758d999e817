#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -u -o pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

if [ $# -ne 2 ]; then
  fail "usage: tests/scan/run.sh NETLIST CHAINFILE"
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
export SCAN_BUILD=$(realpath -m "${SCAN_BUILD:-build/scan}")
pattern=${SCAN_PATTERN:-256}
seed=${SEED:-1}
limit=${SCAN_TIMEOUT:-900}
start=$SECONDS

for file in "$netlist" "$chains"; do
  [ -r "$file" ] || fail "missing file $file"
done
mkdir -p "$SCAN_BUILD" || fail "cannot make $SCAN_BUILD"
rm -f "$SCAN_BUILD"/{chains.txt,physical_cells.v,cells.v,sim,sim.log}

# Check the chain file against the netlist
echo "scan: checking $chains against $netlist"
tclsh tests/scan/chains.tcl "$netlist" "$chains" "$SCAN_BUILD" > "$SCAN_BUILD/chains.log" 2>&1
status=$?
cat "$SCAN_BUILD/chains.log"
if [ $status -ne 0 ]; then
  reason=$(grep '^scan: ' "$SCAN_BUILD/chains.log" | tail -1 | sed 's/^scan: //')
  fail "${reason:-chain check crashed, see $SCAN_BUILD/chains.log}"
fi

# Build the cell models from the kit's Liberty files
echo "scan: building cell models from Liberty"
if ! yosys -q -l "$SCAN_BUILD/cells.log" -c tests/scan/cell_models.tcl > /dev/null 2>&1 || [ ! -s "$SCAN_BUILD/cells.v" ]; then
  tail -5 "$SCAN_BUILD/cells.log"
  fail "cell models not built, see $SCAN_BUILD/cells.log"
fi
echo "scan: $(grep -c '^module' "$SCAN_BUILD/cells.v") cell models"

# Compile the netlist with the cell, clock gate and macro models
echo "scan: compiling with Icarus ($((SECONDS - start)) s)"
if ! iverilog -g2012 -o "$SCAN_BUILD/sim" -s wfq_scan_tb \
    tests/scan/wfq_scan_tb.sv "$SCAN_BUILD/cells.v" "$SCAN_BUILD/physical_cells.v" \
    tests/xprop/ICGx1_ASAP7_75t_L.v tests/scan/ICGx3_ASAP7_75t_L.v tests/scan/ICGx4_ICGx5_ASAP7_75t_L.v \
    tb/macros/*.v "$netlist" > "$SCAN_BUILD/compile.log" 2>&1; then
  head -20 "$SCAN_BUILD/compile.log"
  fail "compile error, see $SCAN_BUILD/compile.log"
fi

# Shift the pattern through every chain
echo "scan: simulating ($((SECONDS - start)) s)"
timeout "$limit" vvp -n "$SCAN_BUILD/sim" "+chains=$SCAN_BUILD/chains.txt" "+pattern=$pattern" "+seed=$seed" \
  2>&1 | tee "$SCAN_BUILD/sim.log"
status=$?
echo "scan: done in $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  fail "simulation timed out after $limit s"
fi
if [ $status -ne 0 ]; then
  fail "simulator exit status $status, see $SCAN_BUILD/sim.log"
fi
first_bad=$(grep -E '^chain [0-9]+: ' "$SCAN_BUILD/sim.log" | grep -v ', OK$' | head -1)
if [ -n "$first_bad" ]; then
  fail "$first_bad"
fi
if ! grep -q '^scan: 16 of 16 chains OK$' "$SCAN_BUILD/sim.log"; then
  fail "no result from the simulation, see $SCAN_BUILD/sim.log"
fi
echo "SCAN PASS"
