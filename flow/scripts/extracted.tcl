# extracted parasitics at each corner, as sign-off scales them: capacitance
# 1.12 times the extraction at the slow corner and 0.88 times at the fast one
proc read_extracted {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "$spef: no capacitance unit of 1 PF to scale"
    }
    read_spef -corner $corner $scaled
  }
}
