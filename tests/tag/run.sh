#!/usr/bin/env bash
# Tag unit and egress tests
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/tests/tag}
jobs=${JOBS:-2}
mkdir -p "$build"

# Build the tag unit bench
echo "tag: building"
verilator --binary --timing -j "$jobs" -Wno-fatal --top-module tag_bench \
  -Mdir "$build/tag" -o tag_bench \
  tests/tag/tag_bench.sv rtl/wfq_tag.sv rtl/wfq_sram_256x64.sv tb/macros/fakeram_256x64.v \
  > "$build/tag_build.log" 2>&1 || { cat "$build/tag_build.log"; exit 1; }

# Run each test
for test in ${TESTS:-random wide fill flood}; do
  echo "tag: running $test"
  "$build/tag/tag_bench" +test="$test" +seed="${SEED:-1}" | tee "$build/tag_$test.log"
  grep -q "^PASS tag_bench $test" "$build/tag_$test.log"
done

# Build and run the egress bench
echo "egress: building"
verilator --binary --timing -j "$jobs" -Wno-fatal --top-module egress_bench \
  -Mdir "$build/egress" -o egress_bench tests/tag/egress_bench.sv rtl/wfq_egress.sv \
  > "$build/egress_build.log" 2>&1 || { cat "$build/egress_build.log"; exit 1; }
echo "egress: running"
"$build/egress/egress_bench" +seed="${SEED:-1}" | tee "$build/egress.log"
grep -q "^PASS egress_bench" "$build/egress.log"
echo "tag: all tests passed"
