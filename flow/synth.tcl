# Stock ORFS synthesis with the registers named after their outputs

# The stock script maps flops with their bus wires whole, so the RTL check cannot
# pair many register bits by name. Split the nets and name each flop after the
# wire that it drives, just ahead of flop mapping.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
