# COARSE SYNTHESIS
# The coarse script of synth, with the words of an array kept apart and no
# register folded into a read port, so that every flip-flop keeps the name of
# its RTL register. The stock memory pass joins neighbouring words of a
# pipeline array into wide words named after the first (ramp[0][100] holds
# ramp[4][22]), which the comparison with the RTL cannot pair.
proc synth { args } {
  set index [lsearch -exact $args :fine]
  if { $index < 0 } {
    yosys synth {*}$args
    return
  }
  yosys synth {*}[lreplace $args $index $index :coarse]
  yosys proc
  yosys check
  if { "-flatten" in $args } {
    yosys flatten
  }
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff
  yosys fsm
  yosys opt
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  if { "-booth" in $args } {
    yosys booth
  }
  yosys alumacc
  if { "-arith_tree" in $args } {
    yosys arith_tree
  }
  yosys share
  yosys opt
  yosys memory -nomap -nowiden -nordff
  yosys opt_clean
}
