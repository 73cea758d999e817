#!/usr/bin/env bash
# Ingress tests at the smallest, planned and largest FIFO depth
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/tests/ingress}
jobs=${JOBS:-2}
kit_cells=${FLOW_HOME:?FLOW_HOME must point at the installed flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Rename the kit's RVT sequential models for the LVT clock gate. The kit
# installs behavioural models for RVT only, and the function is the same.
cells=$build/sequential_lvt.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_cells" > "$cells"

for depth in ${DEPTHS:-4 8 12}; do
  # Build with the kit's clock gate model
  echo "ingress: building depth $depth"
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module ingress_bench \
    +define+SKID_DEPTH="$depth" -Mdir "$build/depth$depth" -o ingress_bench \
    tests/ingress/ingress_bench.sv rtl/wfq_ingress.sv rtl/wfq_skid_fifo.sv rtl/wfq_rr_arbiter.sv \
    rtl/wfq_clock_gate.sv "$cells" \
    > "$build/build$depth.log" 2>&1 || { cat "$build/build$depth.log"; exit 1; }

  echo "ingress: running depth $depth"
  "$build/depth$depth/ingress_bench" +seed="${SEED:-1}" | tee "$build/run$depth.log"
  grep -q "^PASS ingress_bench depth $depth" "$build/run$depth.log"
done
echo "ingress: all depths passed"
