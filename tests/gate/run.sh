#!/usr/bin/env bash
# Core reset run on a netlist or on the RTL
set -u -o pipefail

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

if [ $# -lt 1 ]; then
  fail "usage: tests/gate/run.sh NETLIST|rtl [PLUSARG...]"
fi
target=$1
shift
if [ "$target" != rtl ]; then
  target=$(realpath -m "$target")
fi
cd "$(dirname "$0")/../.."
build=$(realpath -m "${GATE_BUILD:-build/gate}")
limit=${GATE_TIMEOUT:-1200}
start=$SECONDS
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/{sim,sim.log,compile.log,physical_cells.v}

# Collect the sources
if [ "$target" = rtl ]; then
  defines=()
  sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) ||
    fail "cannot read design.json"
  models=(tests/xprop/ICGx1_ASAP7_75t_L.v)
else
  [ -r "$target" ] || fail "missing netlist $target"
  defines=(-DGATE)
  sources=("$target")

  # Build the cell models from the kit's Liberty files
  echo "gate: building cell models from Liberty"
  if ! SCAN_BUILD="$build" yosys -q -l "$build/cells.log" -c tests/scan/cell_models.tcl > /dev/null 2>&1 ||
      [ ! -s "$build/cells.v" ]; then
    tail -5 "$build/cells.log"
    fail "cell models not built, see $build/cells.log"
  fi

  # Stub the cells that have no logic
  grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$target" | sort -u | sed 's/^\s*//; s/.*/module & ();\nendmodule/' \
    > "$build/physical_cells.v"
  models=("$build/cells.v" "$build/physical_cells.v" tests/xprop/ICGx1_ASAP7_75t_L.v tests/scan/ICGx3_ASAP7_75t_L.v
    tests/scan/ICGx4_ICGx5_ASAP7_75t_L.v)
fi

# Compile with the project's macro models
echo "gate: compiling $target with Icarus"
if ! iverilog -g2012 "${defines[@]}" -o "$build/sim" -s wfq_reset_tb tests/gate/wfq_reset_tb.sv \
    "${models[@]}" tb/macros/*.v "${sources[@]}" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "compile error, see $build/compile.log"
fi

# Run
echo "gate: simulating ($((SECONDS - start)) s)"
timeout "$limit" vvp -n "$build/sim" "$@" 2>&1 | tee "$build/sim.log"
status=$?
echo "gate: done in $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  fail "simulation timed out after $limit s"
fi
if [ $status -ne 0 ]; then
  fail "simulator exit status $status, see $build/sim.log"
fi
if grep -q '^RESET FAIL' "$build/sim.log"; then
  exit 1
fi
if [ "$(grep -c '^RESET PASS$' "$build/sim.log")" -ne 1 ]; then
  fail "no result from the simulation, see $build/sim.log"
fi
