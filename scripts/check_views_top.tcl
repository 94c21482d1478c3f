set corner $::env(VIEWS_CHECK_CORNER)
set work $::env(VIEWS_CHECK_DIR)
set side [expr {[info exists ::env(VIEWS_CHECK_SIDE)] ? $::env(VIEWS_CHECK_SIDE) : "model"}]
# The model lumps each port's wire into its pin capacitance. On clk, whose
# port wire is about 0.12 pF, the constraints' sg13g2_buf_2 then reads the
# clock about 20 ps later (slow corner) than through the wire's resistance,
# which moves every clk arc by that much. The tolerance keeps the model's
# error within half the constraints' hold uncertainty of 50 ps.
set tolerance 0.025
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
dict set cell_libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
dict set cell_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]
dict set cell_libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]

# port budgets of the constraints: clock and largest input or output delay;
# every smallest delay is 0
set budgets {
  {s_axis_fft_*   clk     3.0}
  {s_axis_ref_*   clk     4.2}
  {m_axis_corr_*  clk     3.0}
  {s_axil_*       cfg_clk 8.0}
  {irq            cfg_clk 8.0}
  {{scan_in\[7\]}  cfg_clk 3.0}
  {{scan_in\[*\]}  clk     3.0}
  {{scan_out\[*\]} clk     3.0}
  {rst_n          cfg_clk 0.0}
  {cfg_rst_n      cfg_clk 0.0}
  {scan_en        held    {}}
  {test_mode      held    {}}
  {clk            clock   {}}
  {cfg_clk        clock   {}}
}
set clock_ports {clk cfg_clk}
set periods {clk 8.333 cfg_clk 16.666}
# the chip side of each port, and the constraints' 15 fF outside every pin
set chip_load 0.015

proc fail {message} {
  global corner side
  puts "check_views_top: $corner: FAIL $side: $message"
  exit 1
}

proc tag {name} {
  return [string map {[ _ ] {}} $name]
}

# port bits and directions from the netlist's module header
proc read_ports {netlist} {
  set ports {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set ports $name [list $direction {}]
    } else {
      dict set ports $name [list $direction [list $high $low]]
    }
  }
  close $handle
  if {![dict size $ports]} {
    fail "no ports in $netlist"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  dict for {name entry} $ports {
    lassign $entry direction range
    if {$range eq ""} {
      lappend bits [list $name $direction]
    } else {
      lassign $range high low
      for {set index $low} {$index <= $high} {incr index} {
        lappend bits [list "$name\[$index\]" $direction]
      }
    }
  }
  return $bits
}

proc budget_of {name} {
  global budgets
  foreach entry $budgets {
    if {[string match [lindex $entry 0] $name]} {
      return [lrange $entry 1 2]
    }
  }
  fail "port $name has no budget"
}

# test top: chip registers launch through a sg13g2_buf_2, the constraints'
# driving cell, and capture straight from the block's outputs
proc write_top {ports path} {
  set bits [port_bits $ports]
  set out [open $path w]
  puts $out "module vsync_views_top (clk, cfg_clk, chip_clk, chip_cfg_clk, chip_data, chip_reset_n, scan_en, test_mode);"
  foreach name {clk cfg_clk chip_clk chip_cfg_clk chip_data chip_reset_n scan_en test_mode} {
    puts $out "  input $name;"
  }
  puts $out "  wire chip_clk_tree;"
  puts $out "  wire chip_cfg_clk_tree;"
  puts $out "  sg13g2_buf_16 chip_clk_buffer (.A(chip_clk), .X(chip_clk_tree));"
  puts $out "  sg13g2_buf_16 chip_cfg_clk_buffer (.A(chip_cfg_clk), .X(chip_cfg_clk_tree));"
  foreach bit $bits {
    lassign $bit name direction
    set tag [tag $name]
    lassign [budget_of $name] clock budget
    puts $out "  wire pin_$tag;"
    if {$clock eq "clock" || $clock eq "held"} {
      puts $out "  sg13g2_buf_2 drive_$tag (.A($name), .X(pin_$tag));"
      continue
    }
    set tree [expr {$clock eq "clk" ? "chip_clk_tree" : "chip_cfg_clk_tree"}]
    if {$direction eq "input"} {
      puts $out "  wire launch_q_$tag;"
      puts $out "  sg13g2_dfrbp_1 launch_$tag (.CLK($tree), .D(chip_data), .RESET_B(chip_reset_n), .Q(launch_q_$tag));"
      puts $out "  sg13g2_buf_2 drive_$tag (.A(launch_q_$tag), .X(pin_$tag));"
    } else {
      puts $out "  sg13g2_dfrbp_1 capture_$tag (.CLK($tree), .D(pin_$tag), .RESET_B(chip_reset_n));"
    }
  }
  set connections {}
  dict for {name entry} $ports {
    lassign $entry direction range
    if {$range eq ""} {
      lappend connections ".$name\(pin_[tag $name]\)"
    } else {
      lassign $range high low
      set wires {}
      for {set index $high} {$index >= $low} {incr index -1} {
        lappend wires "pin_[tag $name\[$index\]]"
      }
      lappend connections ".$name\(\{[join $wires {, }]\}\)"
    }
  }
  puts $out "  vsync u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

# top constraints, the same on both sides
proc constrain_top {} {
  global periods
  create_clock -name clk -period [dict get $periods clk] [get_ports {clk chip_clk}]
  create_clock -name cfg_clk -period [dict get $periods cfg_clk] [get_ports {cfg_clk chip_cfg_clk}]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 0.35
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 0.15
  set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 0.35
  set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 0.15
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # chip data and reset are ideal
  set ideal_inputs [get_ports {chip_data chip_reset_n}]
  set_false_path -from $ideal_inputs

  # the block's resets have no hold or removal check
  set reset_launches [get_pins {launch_rst_n/CLK launch_cfg_rst_n/CLK}]
  set_false_path -hold -from $reset_launches
}

# The chip registers are clocked at the mean arrival of the block's own
# registers, as the port budgets count from it, and their clock-to-output
# (inputs) and setup (outputs) are the budgets, with 0 for hold. OpenROAD
# annotates delays only from SDF, so these are written as one.
proc annotate_top {bits chip_delays path} {
  set out [open $path w]
  puts $out "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"vsync_views_top\")\n(DIVIDER /)\n(TIMESCALE 1ns)"
  foreach {clock buffer} {clk chip_clk_buffer cfg_clk chip_cfg_clk_buffer} {
    set delay [format %.5f [dict get $chip_delays $clock]]
    puts $out "(CELL (CELLTYPE \"sg13g2_buf_16\") (INSTANCE $buffer)"
    puts $out "  (DELAY (ABSOLUTE (IOPATH A X ($delay:$delay:$delay) ($delay:$delay:$delay)))))"
  }
  foreach bit $bits {
    lassign $bit name direction
    lassign [budget_of $name] clock budget
    if {$clock in {clock held}} {
      continue
    }
    set tag [tag $name]
    if {$direction eq "input"} {
      puts $out "(CELL (CELLTYPE \"sg13g2_dfrbp_1\") (INSTANCE launch_$tag)"
      puts $out "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0:$budget:$budget) (0:$budget:$budget)))))"
    } else {
      puts $out "(CELL (CELLTYPE \"sg13g2_dfrbp_1\") (INSTANCE capture_$tag)"
      puts $out "  (TIMINGCHECK (SETUP D (posedge CLK) ($budget:$budget:$budget)) (HOLD D (posedge CLK) (0:0:0))))"
    }
  }
  puts $out ")"
  close $out
  read_sdf $path
}

# worst setup and hold slack of each port's chip-side pin, {} where untimed
proc port_slacks {bits} {
  set slacks {}
  foreach bit $bits {
    lassign $bit name direction
    lassign [budget_of $name] clock budget
    if {$clock in {clock held}} {
      continue
    }
    set tag [tag $name]
    set pin [get_pins [expr {$direction eq "input" ? "drive_$tag/X" : "capture_$tag/D"}]]
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value {}
      }
      lappend values $value
    }
    dict set slacks $name $values
  }
  return $slacks
}

# the block's parasitics for the test top: every name under u_block, and
# each port net made the top net that joins it to its chip-side pin, with
# the outside load at that pin
proc write_top_spef {block_spef top_spef bits extra_cap} {
  set chip_pins {}
  foreach bit $bits {
    lassign $bit name direction
    set tag [tag $name]
    if {$direction eq "input"} {
      dict set chip_pins $name [list pin_$tag drive_$tag:X O]
    } else {
      dict set chip_pins $name [list pin_$tag capture_$tag:D I]
    }
  }
  set in [open $block_spef]
  set out [open $top_spef w]
  set section header
  set scale {}
  set port_net {}
  set annotated {}
  while {[gets $in line] >= 0} {
    set first [lindex [split $line] 0]
    switch -- $first {
      *C_UNIT {
        set scale [lindex $line 1]
        if {[lindex $line 2] ne "PF"} {
          fail "$block_spef: capacitance unit $line"
        }
      }
      *DESIGN {
        set line {*DESIGN "vsync_views_top"}
      }
      *NAME_MAP {
        set section map
      }
      *PORTS {
        set section ports
        continue
      }
      *D_NET {
        set section net
        set net [lindex $line 1]
        set port_net {}
        if {[dict exists $chip_pins $net]} {
          fail "$block_spef: port net $net outside the name map"
        }
        if {[info exists net_ports($net)]} {
          set port_net $net_ports($net)
          lassign [dict get $chip_pins $port_net] top_net chip_pin
          set line "*D_NET $net [expr {[lindex $line 2] + $extra_cap / $scale}]"
          set last_cap 0
          set added 0
          lappend annotated $port_net
        }
      }
    }
    if {$section eq "ports"} {
      continue
    }
    if {$section eq "map" && [string index $line 0] eq "*" && $first ne "*NAME_MAP"} {
      set index [lindex $line 0]
      set name [string range $line [string length $index]+1 end]
      if {[dict exists $chip_pins $name]} {
        set net_ports($index) $name
        set line "$index [lindex [dict get $chip_pins $name] 0]"
      } else {
        set line "$index u_block/$name"
      }
    } elseif {$section eq "net"} {
      # port nodes, here or coupled from another net, become chip-side pins
      set words [regexp -all -inline {\S+} $line]
      if {[string is integer -strict $first]} {
        set words [lmap word $words {expr {[dict exists $chip_pins $word] ? [lindex [dict get $chip_pins $word] 1] : $word}}]
        set line [join $words]
        if {$port_net ne "" && !$added} {
          set last_cap [expr {max($last_cap, $first)}]
        }
      } elseif {$port_net ne ""} {
        lassign [dict get $chip_pins $port_net] top_net chip_pin chip_direction
        if {$first eq "*P"} {
          if {[lindex $words 1] ne $port_net} {
            fail "$block_spef: net of port $port_net also reaches port [lindex $words 1]"
          }
          set line "*I $chip_pin $chip_direction"
        } elseif {($first eq "*RES" || $first eq "*END") && !$added} {
          puts $out "[expr {$last_cap + 1}] $chip_pin [expr {$extra_cap / $scale}]"
          set added 1
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scale eq ""} {
    fail "$block_spef: no capacitance unit"
  }
  return $annotated
}

proc read_results {path} {
  set results {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set results {*}$line
  }
  close $handle
  return $results
}

if {[catch {
  set ports [read_ports $::env(VIEWS_CHECK_NETLIST)]
  set bits [port_bits $ports]
  set top_verilog $work/vsync_views_top.v
  set flat_results $work/flat_$corner.txt

  if {$side eq "model"} {
    # The flat timing runs first, in a second openroad session of this
    # script, since one session holds one design. It also gives the chip
    # clock delays that both sides use.
    file mkdir $work
    write_top $ports $top_verilog
    file delete -force $flat_results
    set flat_log $work/flat_$corner.log
    if {[catch {exec env VIEWS_CHECK_SIDE=flat openroad -no_init -threads 4 -exit [info script] > $flat_log 2>@1} message]} {
      puts [exec tail -20 $flat_log]
      fail "flat timing failed ($flat_log)"
    }
    set flat [read_results $flat_results]

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::env(VIEWS_CHECK_LEF)
    read_liberty [lindex [dict get $cell_libs $corner] 0]
    # the model for setup and its hold model for hold
    read_liberty -max $::env(VIEWS_CHECK_LIB)
    read_liberty -min [file rootname $::env(VIEWS_CHECK_LIB)]_min.lib
    read_verilog $top_verilog
    link_design vsync_views_top
    if {[get_cells u_block] eq "" || [get_property [get_cells u_block] ref_name] ne "vsync"} {
      fail "the block is not linked to its model"
    }
    foreach bit $bits {
      if {[get_pins -quiet u_block/[lindex $bit 0]] eq ""} {
        fail "the model has no pin [lindex $bit 0]"
      }
    }
    constrain_top
    annotate_top $bits [dict get $flat chip_delays] $work/chip_model_$corner.sdf
    set_load $chip_load [get_nets pin_*]
    set model [port_slacks $bits]

    # agreement, port by port
    set errors {}
    set compared 0
    set untimed {}
    set worst {setup {0 {}} hold {0 {}}}
    set lines {}
    dict for {name values} $model {
      set flat_values [dict get $flat slacks $name]
      foreach check {setup hold} model_slack $values flat_slack $flat_values {
        if {$model_slack eq "" && $flat_slack eq ""} {
          lappend untimed "$name $check"
          continue
        }
        if {$model_slack eq "" || $flat_slack eq ""} {
          lappend errors "$name $check: model [expr {$model_slack eq "" ? "untimed" : $model_slack}], flat [expr {$flat_slack eq "" ? "untimed" : $flat_slack}]"
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        lappend lines [format "%-26s %-5s %9.4f %9.4f %8.4f" $name $check $model_slack $flat_slack $difference]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
          dict set worst $check [list $difference $name]
        }
        if {abs($difference) > $tolerance} {
          lappend errors [format "%s %s: model %.4f, flat %.4f, difference %.1f ps" $name $check $model_slack $flat_slack [expr {$difference * 1000}]]
        }
      }
    }
    set report [open $work/compare_$corner.txt w]
    puts $report [format "%-26s %-5s %9s %9s %8s" port check model flat diff]
    puts $report [join $lines \n]
    close $report

    set clocks [dict get $flat chip_delays]
    puts [format "check_views_top: %s: chip registers clocked at %.4f ns (clk) and %.4f ns (cfg_clk), the block's mean register arrival" \
      $corner [dict get $clocks clk] [dict get $clocks cfg_clk]]
    puts [format "check_views_top: %s: %d ports, %d slacks compared, %d untimed in both (%s)" \
      $corner [dict size $model] $compared [llength $untimed] [join [lsort -unique [lmap entry $untimed {lindex $entry 0}]] { }]]
    foreach check {setup hold} {
      lassign [dict get $worst $check] difference name
      puts [format "check_views_top: %s: worst %s difference %.1f ps at %s (model %s, flat %s)" $corner $check \
        [expr {$difference * 1000}] $name [lindex [dict get $model $name] [expr {$check eq "hold"}]] \
        [lindex [dict get $flat slacks $name] [expr {$check eq "hold"}]]]
    }
    foreach error [lrange $errors 0 19] {
      puts "check_views_top: $corner: $error"
    }
    if {[llength $errors] || !$compared} {
      puts "check_views_top: $corner: FAIL [llength $errors] differences beyond [expr {$tolerance * 1000}] ps or unmatched"
      exit 1
    }
    puts "check_views_top: $corner: PASS within [expr {$tolerance * 1000}] ps"
  } else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_name.lef
    foreach lib [dict get $cell_libs $corner] {
      read_liberty $lib
    }
    read_verilog $::env(VIEWS_CHECK_NETLIST)
    read_verilog $top_verilog
    link_design vsync_views_top

    set top_spef $work/vsync_views_top_$corner.spef
    set annotated [write_top_spef $::env(VIEWS_CHECK_SPEF) $top_spef $bits $chip_load]
    read_spef $top_spef
    puts "check_views_top: $corner: flat: [llength $annotated] port nets joined to the test top"

    # every net that reaches into the block has its parasitics; the chip
    # side's own nets and drivers without loads have none
    set unannotated $work/unannotated_$corner.txt
    report_parasitic_annotation -report_unannotated > $unannotated
    set handle [open $unannotated]
    set missing {}
    while {[gets $handle line] >= 0} {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        continue
      }
      if {$pin eq ""} {
        fail "$unannotated: unknown driver $name"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] > 1 && [lsearch -glob [lmap other $pins {get_full_name $other}] u_block/*] >= 0} {
        lappend missing [get_full_name $pin]
      }
    }
    close $handle
    if {[llength $missing]} {
      fail "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
    }

    # the block's mean register arrival, then the chip registers there
    constrain_top
    set chip_delays {}
    foreach clock $clock_ports {
      set total 0.0
      set count 0
      foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        set name [get_full_name $pin]
        # the spare flops sit behind closed gates and have no clock arrival
        if {![string match u_block/* $name] || [string match u_block/spare_* $name]
            || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        incr count
      }
      if {!$count} {
        fail "no registers of the block on $clock"
      }
      dict set chip_delays $clock [expr {$total / $count}]
    }
    annotate_top $bits $chip_delays $work/chip_flat_$corner.sdf

    set out [open $flat_results w]
    puts $out [list chip_delays $chip_delays]
    dict for {name values} [port_slacks $bits] {
      puts $out [list slacks $name $values]
    }
    close $out
  }
} message]} {
  puts $::errorInfo
  fail $message
}
