#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs its tests from the project's root.
#   scripts/run_bench.sh                 every test
#   scripts/run_bench.sh smoke apb       some tests
# BENCH_BUILD sets the build folder, BENCH_DESIGN replaces the design's files (a stand-in or a netlist),
# BENCH_TB the testbench folder, and BENCH_ARGS adds plusargs to every run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(smoke random shorts unrepairable ties review limit workload reset_core reset_apb reset_both apb)
fi

# Design files in the order design.json gives, else every RTL file
if [ -n "${BENCH_DESIGN:-}" ]; then
  read -r -a design <<< "$BENCH_DESIGN"
elif [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  design=(rtl/*.sv)
fi
tb=${BENCH_TB:-tb}

# The clock gate is a kit cell, simulated from the kit's own model
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing --assert -j 4 \
  --timescale 1ns/1ps --top-module bira_tb --Mdir "$build/obj" -o bench \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  "${design[@]}" "$tb/models/fakeram_256x128.sv" "$tb/models/fakeram_256x64.sv" "$cells" \
  "$tb/bira_tb_pkg.sv" "$tb/bira_tb.sv" > "$build/build.log" 2>&1 || {
    grep -m 20 -E "^%Error" "$build/build.log" || tail -n 20 "$build/build.log"
    exit 1
  }

status=0
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 +test="$test" ${BENCH_ARGS:-} +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  printf '%-14s %6.1f s  %s\n' "$test" "$seconds" "${verdict:-no verdict, see $log}"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    status=1
  fi
done
echo "bench: $passed passed, $failed failed"
exit $status
