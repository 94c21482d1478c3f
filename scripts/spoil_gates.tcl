set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_name.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design vsync

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set bypassed 0
set tied 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]

  # accumulator banks: their flops move to the clock port, since the gate's own clock input
  # still comes from a unit gate
  if {[string match *u_acc_bank* $name]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    incr bypassed
  }

  # cordic stages: the enable is tied high
  if {[string match *u_cordic* $name]} {
    set tie [odb::dbInst_create $block $tie_master spoil_tie_$tied]
    set net [odb::dbNet_create $block spoil_enable_$tied]
    [$inst findITerm GATE] disconnect
    [$inst findITerm GATE] connect $net
    [$tie findITerm L_HI] connect $net
    incr tied
  }
}

puts "spoil_gates: $bypassed gates bypassed, $tied enables tied high"
write_verilog $::env(SPOILED_NETLIST)
