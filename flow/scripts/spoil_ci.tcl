read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# one quotient buffer pushed onto its neighbour
set moved [$block findInst u_qbuf1.u_macro]
set neighbour [$block findInst u_qbuf0.u_macro]
$moved setPlacementStatus PLACED
lassign [$neighbour getLocation] x y
$moved setLocation [expr {$x + 100000}] $y
$moved setPlacementStatus FIRM

# one map SRAM cut off its supply
set macro [$block findInst u_map0.u_macro]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}

write_db $::env(PNR_DIR)/spoiled_ci.odb
