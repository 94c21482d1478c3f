# clock nets count their wire only when propagated, so the tree is
# propagated once it stands, as in the power reports
set propagate_clocks 1
source scripts/power_inputs.tcl

# instance groups
set macros [get_cells -filter "ref_name == $sram_name" *]
set map_macros {}
foreach macro $macros {
  if {[string match u_map* [get_name $macro]]} {
    lappend map_macros $macro
  }
}
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set sequencer [get_cells -filter "ref_name != sg13g2_slgcp_1" {u_symbol_seq.* u_map_reader.*}]

# a unit gate is a clock gate whose output clocks other clock gates
set unit_gates {}
foreach gate $clock_gates {
  set gated_net [get_nets -of_objects [get_pins [get_name $gate]/GCLK]]
  set loads [get_pins -of_objects $gated_net -filter "direction == input"]
  foreach load $loads {
    if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_slgcp_1"} {
      lappend unit_gates $gate
      break
    }
  }
}

set root_clock_nets [get_nets {clk cfg_clk}]
set root_flops {}
foreach net $root_clock_nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      lappend root_flops $cell
    }
  }
}
puts "power: [llength $macros] macros, [llength $clock_gates] clock gates ([llength $unit_gates] unit gates),\
  [llength $sequencer] sequencer cells, [llength $root_flops] flops on the root clocks"

proc sum_power {cells {parts {0 1 2}}} {
  set total 0.0
  foreach cell $cells {
    set figures [sta::instance_power $cell [sta::cmd_scene]]
    foreach part $parts {
      set total [expr {$total + [lindex $figures $part]}]
    }
  }
  return $total
}

# root nets have no driving cell before the clock tree, so their switching power is
# charged here from the net capacitance at the clock frequency
proc root_net_power {net period_ns} {
  set capacitance [sta::Net_capacitance $net [sta::cmd_scene] max]
  set volts 1.2
  return [expr {$capacitance * $volts * $volts / ($period_ns * 1e-9)}]
}

set design_cells [get_cells *]
set standard_cells {}
foreach cell $design_cells {
  if {[get_property $cell ref_name] ne $sram_name} {
    lappend standard_cells $cell
  }
}

# bench runs
set results {}
foreach run [split $::env(POWER_RUNS)] {
  lassign [split $run =] name vcd
  read_activity $name $vcd
  report_power > $report_dir/$name.power.rpt

  set cells_mw [expr {[sum_power $standard_cells] * 1e3}]
  set macros_mw [expr {[sum_power $macros] * 1e3}]
  set map_mw [expr {[sum_power $map_macros] * 1e3}]
  set sequencer_mw [expr {[sum_power $sequencer] * 1e3}]
  set unit_gates_mw [expr {[sum_power $unit_gates] * 1e3}]
  set gate_inputs_mw [expr {[sum_power $clock_gates {0 2}] * 1e3 - [sum_power $unit_gates {0 2}] * 1e3}]
  set root_mw [expr {([root_net_power [get_nets clk] 8.333] + [root_net_power [get_nets cfg_clk] 16.666]) * 1e3}]
  set root_flops_mw [expr {[sum_power $root_flops] * 1e3}]
  dict set results $name [dict create cells $cells_mw macros $macros_mw map $map_mw sequencer $sequencer_mw \
    unit_gates $unit_gates_mw gate_inputs $gate_inputs_mw root $root_mw root_flops $root_flops_mw]

  puts [format "power: %-9s standard cells %7.3f mW, macros %7.3f mW (map %6.3f mW)" $name $cells_mw $macros_mw $map_mw]
  puts [format "power: %-9s sequencer %6.3f mW, unit gates %6.3f mW, fine gate inputs %6.3f mW,\
    root nets %6.3f mW, flops on the root clocks %6.3f mW" \
    $name $sequencer_mw $unit_gates_mw $gate_inputs_mw $root_mw $root_flops_mw]
}

# ratios against full load
set full [dict get $results workload cells]
set idle_ratio [expr {[dict get $results idle cells] / $full}]
set half_ratio [expr {[dict get $results halfload cells] / $full}]

# runs regardless of load: root nets, unit gates, the clock side of the fine gates,
# the sequencer and the map reads
set load [dict get $results workload]
set fixed_cells_mw [expr {[dict get $load root] + [dict get $load unit_gates] + [dict get $load gate_inputs] \
  + [dict get $load sequencer]}]
set fixed_mw [expr {$fixed_cells_mw + [dict get $load map]}]
set fixed_share [expr {$fixed_mw / ($full + [dict get $load macros])}]
set fixed_cells_share [expr {$fixed_cells_mw / $full}]

puts [format "power: idle/full %.3f (limit 0.15), half/full %.3f (limit 0.60)" $idle_ratio $half_ratio]
puts [format "power: load-independent %.3f mW of %.3f mW with macros, share %.3f (budget 0.20)" \
  $fixed_mw [expr {$full + [dict get $load macros]}] $fixed_share]
puts [format "power: load-independent standard cells %.3f mW of %.3f mW, share %.3f" \
  $fixed_cells_mw $full $fixed_cells_share]

# the share is a planning budget, so it is flagged here and judged in the run record
if {$fixed_share > 0.20} {
  puts "power: load-independent share above the budget of 0.20"
}

set failed 0
if {$idle_ratio > 0.15} {
  puts "power: FAIL idle/full above 0.15"
  set failed 1
}
if {$half_ratio > 0.60} {
  puts "power: FAIL half/full above 0.60"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "power: PASS"
