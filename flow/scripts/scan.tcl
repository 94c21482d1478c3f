source flow/scripts/load.tcl
load_stage $pnr_dir/place.odb
set reports $pnr_dir/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster sg13g2_buf_4]

# clock domain of every scan flop, traced from the clock port through
# buffers and the clock pins of clock gates only. A flop counts where the
# net reaches its clock pin: a trace through data pins (the SRAMs' clock
# pins lead on to their outputs) would claim flops of the other clock too.
proc domain_flops {port} {
  global block
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      set through_buffer [expr {[string match sg13g2_buf* [$master getName]] && $pin eq "A"}]
      set through_gate [expr {[string match sg13g2_*lgcp* [$master getName]] && $pin eq "CLK"}]
      if {!$through_buffer && !$through_gate} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order over an even number of horizontal bands, so that every
# chain starts and ends at the west side of its own strip
proc serpentine {flops bands} {
  set entries {}
  foreach inst $flops {
    lappend entries [list $inst {*}[centre $inst]]
  }
  set y_values [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set y_min [lindex $y_values 0]
  set y_max [expr {[lindex $y_values end] + 1}]
  set band_height [expr {double($y_max - $y_min) / $bands}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach entry $entries {
      set index [expr {int(([lindex $entry 2] - $y_min) / $band_height)}]
      if {$index == $band} {
        lappend members $entry
      }
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# a synchroniser's second stage follows its first, so the first stage feeds
# no other flop and never ends a chain
proc keep_synchronisers {chain} {
  foreach sync {u_core_reset_sync u_cfg_reset_sync} {
    set first [lsearch -exact [lmap inst $chain {$inst getName}] "$sync.stages\\\[0\\\]\$_DFF_P_"]
    set second [lsearch -exact [lmap inst $chain {$inst getName}] "$sync.stages\\\[1\\\]\$_DFF_P_"]
    if {$first < 0} {
      continue
    }
    if {$second < 0} {
      error "$sync stages lie in different chains"
    }
    set inst [lindex $chain $second]
    set chain [lreplace $chain $second $second]
    if {$second < $first} {
      incr first -1
    }
    set chain [linsert $chain [expr {$first + 1}] $inst]
  }
  return $chain
}

# buffer between a port and its net, placed at the pin. An output buffer
# takes the place of the tie cell that held the port low.
proc port_buffer {port name {source ""}} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set inst [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 4000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$source eq ""} {
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
    return $net
  }
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  [$inst findITerm X] connect $port_net
  [$inst findITerm A] connect $source
  return $port_net
}

# chains: seven on clk in strips from west to east, one on cfg_clk. Spare
# flops, their clock gates and their tied scan pins are left out.
set clk_flops [domain_flops clk]
set cfg_flops [domain_flops cfg_clk]
puts "scan flops: [llength $clk_flops] on clk, [llength $cfg_flops] on cfg_clk"
# every scan flop on exactly one chain
set all_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set inst
}]
set claimed [lsort -unique [list {*}$clk_flops {*}$cfg_flops]]
if {[llength $claimed] != [llength $clk_flops] + [llength $cfg_flops] || [llength $claimed] != [llength $all_flops]} {
  error "scan flops: [llength $all_flops] in the design, [llength $claimed] claimed by the two clocks,\
    [expr {[llength $clk_flops] + [llength $cfg_flops]}] claims"
}

# eight chains of equal length. The cfg_clk flops head chain 7, whose
# remainder is the westmost clk flops behind a lockup latch, and the other
# clk flops fill chains 0 to 6 in strips from west to east.
set chain_count 8
set flop_total [expr {[llength $clk_flops] + [llength $cfg_flops]}]
set chain_length [expr {($flop_total + $chain_count - 1) / $chain_count}]
set shared [expr {$chain_length - [llength $cfg_flops]}]
if {$shared < 0} {
  error "scan: [llength $cfg_flops] cfg_clk flops exceed one chain of $chain_length"
}
set by_x [lsort -integer -index 1 [lmap inst $clk_flops {list $inst [lindex [centre $inst] 0]}]]
set west_clk [lmap entry [lrange $by_x 0 [expr {$shared - 1}]] {lindex $entry 0}]
set by_x [lrange $by_x $shared end]
set clk_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $clk_chains - 1}]
  set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
  lappend chains [keep_synchronisers [serpentine $strip 16]]
}
set cfg_part [keep_synchronisers [serpentine $cfg_flops 8]]
set clk_part [keep_synchronisers [serpentine $west_clk 8]]
lappend chains [list {*}$cfg_part {*}$clk_part]

# lockup latch between the two clocks of chain 7. It is open while the
# cfg_clk of the last cfg_clk flop is low, so the clk flop after it takes the
# bit that was shifted on the edge before, whatever the skew between the trees.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set last_cfg [lindex $cfg_part end]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup_7]
set lockup_tie [odb::dbInst_create $block $tie_master scan_lockup_7_tie]
foreach inst [list $lockup $lockup_tie] {
  $inst setLocation {*}[centre $last_cfg]
  $inst setPlacementStatus PLACED
}
[$lockup findITerm GATE_N] connect [[$last_cfg findITerm CLK] getNet]
set lockup_high [odb::dbNet_create $block scan_lockup_7_high]
[$lockup_tie findITerm L_HI] connect $lockup_high
[$lockup findITerm RESET_B] connect $lockup_high

# scan enable to every flop
set enable_net [port_buffer scan_en scan_en_buffer]
foreach inst [list {*}$clk_flops {*}$cfg_flops] {
  [$inst findITerm SCE] connect $enable_net
}

# stitch
set lengths [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [port_buffer scan_in\[$chain\] scan_in_buffer_$chain]
  set wire 0
  set last_position {}
  foreach inst [lindex $chains $chain] {
    if {$chain == $clk_chains && $inst eq [lindex $clk_part 0]} {
      [$lockup findITerm D] connect $previous
      set output [$lockup findITerm Q]
      $output connect [odb::dbNet_create $block scan_lockup_7_q]
      set previous [$output getNet]
    }
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
    set position [centre $inst]
    if {$last_position ne {}} {
      incr wire [expr {abs([lindex $position 0] - [lindex $last_position 0]) + abs([lindex $position 1] - [lindex $last_position 1])}]
    }
    set last_position $position
  }
  port_buffer scan_out\[$chain\] scan_out_buffer_$chain $previous
  set clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk+clk"}]
  set last_flop [lindex [lindex $chains $chain] end]
  puts $lengths [format "chain %d clock %-7s flops %4d wire_um %7.0f first %s last %s" $chain $clock \
    [llength [lindex $chains $chain]] [ord::dbu_to_microns $wire] [[lindex [lindex $chains $chain] 0] getName] [$last_flop getName]]
}
close $lengths
puts [exec cat $reports/scan_chains.rpt]

# the new fanout and the long chain wires get buffered with the test pins
# free, as in placement
global_connect
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_drv.rpt
save_stage scan
