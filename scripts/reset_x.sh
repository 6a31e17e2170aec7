#!/usr/bin/env bash
# Four-state reset simulation in Icarus (checks/reset_x_tb.sv) of the design
# after Yosys elaboration: Icarus cannot read every SystemVerilog form of the
# RTL, so it simulates the elaborated, flattened netlist, whose registers and
# multiplexers keep their unknowns.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/checks/reset_x
mkdir -p "$out"
# DESIGN_JSON names another design file
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
TMPDIR=/tmp yosys -q -p "read_verilog -sv -lib checks/icg_model.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv; \
  read_slang $files --top bira; chformal -remove; prep -flatten -top bira; bwmuxmap; write_verilog -noattr $out/bira_prep.v"
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb checks/reset_x_tb.sv checks/icg_model.v \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv "$out/bira_prep.v"
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "^RESET X CHECK PASS" "$out/sim.log"
