set corner $::env(SCAN_PORTS_CORNER)
set final_dir $::env(FINAL_DIR)
set work $::env(SCAN_PORTS_DIR)
set sdc [expr {[info exists ::env(SCAN_PORTS_SDC)] ? $::env(SCAN_PORTS_SDC) : "constraints/shift.sdc"}]
set netlist [expr {[info exists ::env(SCAN_PORTS_NETLIST)] ? $::env(SCAN_PORTS_NETLIST) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries of this corner only
dict set libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
dict set libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}

# final database, or a netlist of it
if {$netlist eq ""} {
  read_db $final_dir/vsync.odb
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_name.lef
  read_verilog $netlist
  link_design vsync
}

# the final stage writes each corner's extraction already scaled
dict set scales slow 1.12
dict set scales fast 0.88
set spef $final_dir/vsync.$corner.spef
if {[catch {exec grep -c "^\\*C_UNIT [dict get $scales $corner] PF\$" $spef}]} {
  error "$spef: not the extraction scaled by [dict get $scales $corner] for the $corner corner"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# The driving cell of every input is replaced by its transition, as in the
# Liberty views, so that each clock edge is at time 0 on its port and each
# scan input arrives at its port exactly at its input delay.
set all_edges [sta::parse_rise_fall_flags {}]
set all_sides [sta::parse_min_max_all_flags {}]
foreach port [all_inputs] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[get_full_name $port]: no transition from the driving cell"
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $all_edges $all_sides
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}

set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "scan_ports: $::corner MISS $message"
}

# Every path of the port at one side, each of them constrained by the chain's
# clock at both ends and ending where expected (a register check or an output
# delay); nothing on a miss.
proc port_ends {port clock side ending} {
  set name [get_full_name $port]
  set direction [expr {$ending eq "output" ? "-to" : "-from"}]
  set ends [find_timing_paths $direction $port -path_delay $side -unconstrained \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    miss "$name: no $side path"
    return {}
  }
  set found {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[$end is_unconstrained]} {
      miss "$name: $side path to $endpoint is unconstrained"
      continue
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
      miss "$name: $side path to $endpoint is not timed from $clock to $clock"
      continue
    }
    if {($ending eq "output" && ![$end is_output_delay]) || ($ending eq "register" && ![$end is_check])} {
      miss "$name: $side path to $endpoint does not end at an $ending check"
      continue
    }
    lappend found $end
  }
  return $found
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# clock at scan_in and at scan_out: chain 7 starts on cfg_clk and ends on clk
set chains {0 {clk clk} 1 {clk clk} 2 {clk clk} 3 {clk clk} 4 {clk clk} 5 {clk clk} 6 {clk clk} 7 {cfg_clk clk}}
set figures {}

# Setup and hold at scan_in against the clock edge at the clock port. The
# data delay runs from the port to the chain's first flop, and the required
# time keeps the constraints' derates and uncertainty. Only single-cycle
# checks are expected, so setup captures one period after the launch.
dict for {chain clocks} $chains {
  set clock [lindex $clocks 0]
  set port [get_ports scan_in\[$chain\]]
  set period [[sta::find_clock $clock] period]
  set launch_edge [[sta::find_clock $clock] time rise]
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach end [port_ends $port $clock $side register] {
      set start [[$end path] start_path]
      set delay [expr {[$end data_arrival_time] - [$start arrival]}]
      set capture_edge [expr {$launch_edge + ($check eq "setup" ? $period : 0)}]
      set required [expr {[$end data_required_time] - $capture_edge}]
      set figure [expr {$check eq "setup" ? $delay - $required : $required - $delay}]
      set clock_arrival [$end target_clk_delay]
      set margin [$end margin]
      set uncertainty [expr {$check eq "setup" ? $clock_arrival - $margin - $required : $required - $clock_arrival - $margin}]
      if {$uncertainty < -1e-12 || $uncertainty > $period / 4} {
        miss "[get_full_name $port]: $check path to [get_full_name [get_property $end endpoint]] does not capture at the expected edge"
        continue
      }
      if {$worst eq "" || $figure > [lindex $worst 0]} {
        set worst [list $figure [get_full_name [get_property $end endpoint]] $delay $clock_arrival $margin $uncertainty]
      }
    }
    if {$worst ne ""} {
      dict set figures $chain "scan_in $check" $worst
    }
  }
}

# clock to output at scan_out, from the launch edge at the clock port
dict for {chain clocks} $chains {
  set clock [lindex $clocks 1]
  set port [get_ports scan_out\[$chain\]]
  set launch_edge [[sta::find_clock $clock] time rise]
  foreach side {max min} {
    set worst ""
    foreach end [port_ends $port $clock $side output] {
      set delay [expr {[$end data_arrival_time] - $launch_edge}]
      if {$worst eq "" || ($side eq "max" ? $delay > [lindex $worst 0] : $delay < [lindex $worst 0])} {
        set worst [list $delay [get_full_name [[[$end path] start_path] pin]]]
      }
    }
    if {$worst ne ""} {
      dict set figures $chain "scan_out $side" $worst
    }
  }
}

# table and summary
set rows {}
dict for {chain clocks} $chains {
  set clock [join [lmap name [lsort -unique $clocks] {string cat "``" $name "``"}] " to "]
  set complete 1
  foreach key {{scan_in setup} {scan_in hold} {scan_out min} {scan_out max}} {
    if {![dict exists $figures $chain $key]} {
      miss "chain $chain: no $key figure"
      set complete 0
    }
  }
  if {$complete} {
    lassign [dict get $figures $chain "scan_in setup"] setup first setup_delay setup_clock setup_margin setup_uncertainty
    lassign [dict get $figures $chain "scan_in hold"] hold hold_first hold_delay hold_clock hold_margin hold_uncertainty
    lassign [dict get $figures $chain "scan_out min"] output_min last
    lassign [dict get $figures $chain "scan_out max"] output_max
    if {$hold_first ne $first} {
      append first " (hold at $hold_first)"
    }
    puts [format "scan_ports: %s chain %d %s scan_in setup %.3f hold %.3f, scan_out %.3f to %.3f ns" \
      $corner $chain $clock [ns $setup] [ns $hold] [ns $output_min] [ns $output_max]]
    puts [format "paths: %s chain %d from %s, data %.3f to %.3f, clock %.3f to %.3f, setup %.3f hold %.3f, uncertainty %.3f and %.3f" \
      $corner $chain $first [ns $hold_delay] [ns $setup_delay] [ns $setup_clock] [ns $hold_clock] \
      [ns $setup_margin] [ns $hold_margin] [ns $setup_uncertainty] [ns $hold_uncertainty]]
    puts "paths: $corner chain $chain to scan_out from $last"
    lappend rows [format "%-5d %-22s %-6s %9.2f %8.2f %14.2f %14.2f" $chain $clock $corner \
      [ns $setup] [ns $hold] [ns $output_min] [ns $output_max]]
  }
}

if {[llength $misses]} {
  puts "scan_ports: $corner FAIL [llength $misses] misses"
  exit 1
}

set rule "===== ====================== ====== ========= ======== ============== =============="
set table $work/scan_ports_$corner.rst
set out [open $table w]
puts $out ".. generated by 'make scan-port-timing' with scripts/scan_ports.tcl, do not edit"
puts $out ""
puts $out $rule
puts $out "chain clock                  corner setup, ns hold, ns output min, ns output max, ns"
puts $out $rule
foreach row $rows {
  puts $out $row
}
puts $out $rule
close $out
puts "scan_ports: $corner PASS 8 chains, table $table"
