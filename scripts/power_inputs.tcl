set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set report_dir $::env(POWER_REPORT_DIR)
set vcd_scope $::env(POWER_VCD_SCOPE)

# typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/${sram_name}_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc

# clock sources, and whether a tree stands behind them
set block [ord::get_db_block]
set clock_sources {}
set clock_tree 0
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend clock_sources $name
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
      set lib_cell [get_lib_cells */[[[$term getInst] getMaster] getName]]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set clock_tree 1
      }
    }
  }
}

# Clock pin slews, and with estimated parasitics the wires of the clock nets,
# count only on propagated clocks, which the caller asks for. Ideal clock nets
# get no estimate and are left out of the check below.
if {[info exists propagate_clocks] && $propagate_clocks && $clock_tree} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
  set bare_clocks 0
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  set bare_clocks [expr {$clocks eq "ideal"}]
}
puts "power: parasitics $parasitics"

# drivers without parasitics, leaving out the outputs and inputs that drive nothing
proc connections {net} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[$net getITermCount] + [$net getBTermCount]}]
}

set driven_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [connections $net] > 1} {
    incr driven_nets
  }
}
report_parasitic_annotation -report_unannotated > $report_dir/parasitics.annotation.rpt
set bare_drivers {}
set report [open $report_dir/parasitics.annotation.rpt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set pin [get_pins $name]
    if {$bare_clocks && [get_property $pin clocks] ne ""} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
  } else {
    if {$bare_clocks && $name in $clock_sources} {
      continue
    }
    set term [sta::sta_to_db_port [get_ports $name]]
  }
  if {[connections [$term getNet]] > 1} {
    lappend bare_drivers $name
  }
}
close $report
if {[llength $bare_drivers] > 0.001 * $driven_nets} {
  puts [format "power: FAIL parasitics: %d of %d driven nets have none, such as %s" \
    [llength $bare_drivers] $driven_nets [join [lrange $bare_drivers 0 2] ", "]]
  exit 1
}

# a VCD that misses pins leaves them at the activity of the run read before,
# so every run must annotate nearly all pins by itself
proc read_activity {name vcd} {
  global vcd_scope report_dir
  sta::redirect_string_begin
  set failed [catch {read_vcd -scope $vcd_scope $vcd} error]
  set message [sta::redirect_string_end]
  puts -nonewline $message
  if {$failed} {
    puts "power: FAIL $name: $error"
    exit 1
  }
  report_activity_annotation > $report_dir/$name.annotation.rpt
  set pins 0
  set report [open $report_dir/$name.annotation.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
      incr pins $count
    }
  }
  close $report
  if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
    set annotated 0
  }
  if {$pins == 0 || $annotated < 0.999 * $pins} {
    puts "power: FAIL $name: $vcd annotated $annotated of $pins pins"
    exit 1
  }
  return [list $annotated $pins]
}
