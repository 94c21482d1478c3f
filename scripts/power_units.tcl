set propagate_clocks 1
source scripts/power_inputs.tcl
source scripts/cell_groups.tcl

set scene [sta::cmd_scene]
set generator "Written by scripts/power_units.tcl (make power-reports)"
puts [format "power: %d cells in the clock network, %d named by unit, %d charged by their loads, %d by their drivers, %d to no unit" \
  [dict size $clock_cells] $named $by_loads $by_drivers $no_unit]

# row of every cell in each table
set unit_cells {}
dict for {inst unit} $unit_of {
  lappend unit_cells $sta_cell($inst) $unit
}
set clock_network_cells {}
dict for {inst entry} $clock_cells {
  lappend clock_network_cells $sta_cell($inst) [dict get $clock_part $inst] [lindex $entry 0]
}
set sram_cells {}
foreach inst $srams {
  lappend sram_cells $sta_cell($inst) $cell_name($inst)
}

proc add {table row figures} {
  upvar $table sums
  if {![dict exists $sums $row]} {
    dict set sums $row [list 0 0.0 0.0 0.0 0.0]
  }
  set sum [dict get $sums $row]
  set updated [list [expr {[lindex $sum 0] + 1}]]
  foreach part {0 1 2 3} {
    lappend updated [expr {[lindex $sum [expr {$part + 1}]] + [lindex $figures $part]}]
  }
  dict set sums $row $updated
}

proc total {table} {
  set sum [list 0 0.0 0.0 0.0 0.0]
  dict for {row figures} $table {
    set sum [lmap a $sum b $figures {expr {$a + $b}}]
  }
  return $sum
}

# bench runs
set runs [lmap run [split $::env(POWER_RUNS)] {split $run =}]
foreach name {full_load half_load idle} {
  if {$name ni [lmap run $runs {lindex $run 0}]} {
    puts "power: FAIL no run named $name"
    exit 1
  }
}
set cell_count [expr {[dict size $unit_of] + [dict size $clock_cells]}]
set results [dict create]
foreach run $runs {
  lassign $run name vcd
  lassign [read_activity $name $vcd] annotated pins

  set units [dict create]
  foreach {cell row} $unit_cells {
    add units $row [sta::instance_power $cell $scene]
  }
  set parts [dict create]
  set kinds [dict create]
  foreach {cell part kind} $clock_network_cells {
    set figures [sta::instance_power $cell $scene]
    add parts $part $figures
    add kinds $kind $figures
  }
  set macros [dict create]
  foreach {cell row} $sram_cells {
    add macros $row [sta::instance_power $cell $scene]
  }

  # the rows must add up to the design's own total, fill cells included
  set design [sta::design_power $scene]
  set standard_cells [lmap all [lrange $design 0 3] macro [lrange $design 16 19] pad [lrange $design 20 23] {
    expr {$all - $macro - $pad}
  }]
  set rows [lmap a [lrange [total $units] 1 end] b [lrange [total $kinds] 1 end] {expr {$a + $b}}]
  foreach sum [concat $rows [lrange [total $macros] 1 end]] \
      whole [concat $standard_cells [lrange $design 16 19]] \
      part {internal switching leakage total "SRAM internal" "SRAM switching" "SRAM leakage" "SRAM total"} {
    if {abs($sum - $whole) > 5e-7} {
      puts [format "power: FAIL %s: the rows add up to %.4f mW of %s power, the design to %.4f mW" \
        $name [expr {$sum * 1e3}] $part [expr {$whole * 1e3}]]
      exit 1
    }
  }
  if {[lindex $standard_cells 3] <= 0.0 || [lindex [total $kinds] 4] <= 0.0} {
    puts "power: FAIL $name: no standard-cell or clock power"
    exit 1
  }

  dict set results $name [dict create vcd $vcd annotated $annotated pins $pins units $units parts $parts \
    kinds $kinds macros $macros design [concat $cell_count $standard_cells] \
    total [lindex $standard_cells 3] leakage [lindex $standard_cells 2]]
  puts [format "power: %-9s standard cells %7.3f mW, clock network %7.3f mW, SRAMs %7.3f mW" \
    $name [expr {[lindex $standard_cells 3] * 1e3}] [expr {[lindex [total $kinds] 4] * 1e3}] \
    [expr {[lindex [total $macros] 4] * 1e3}]]
}

set full [dict get $results full_load total]
set limits {idle 0.15 half_load 0.60}
set ratio_labels {idle idle/full half_load half/full}

proc verdict {ratio limit} {
  return [expr {$ratio <= $limit ? "met" : "missed"}]
}

# reports
proc milliwatts {watts} {
  return [expr {abs($watts) < 5e-7 ? 0.0 : $watts * 1e3}]
}

proc row_line {label figures {sinks none}} {
  lassign $figures cells internal switching leakage total
  set power [format "%9.3f %9.3f %9.3f %9.3f" [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] [milliwatts $total]]
  if {$sinks eq "none"} {
    return [format "%-40s %6d %s" $label $cells $power]
  }
  return [format "%-40s %6d %6s %s" $label $cells $sinks $power]
}

proc by_full_load {table} {
  global results
  set full [dict get $results full_load $table]
  set ranked {}
  foreach row [lsort [dict keys $full]] {
    lappend ranked [list $row [lindex [dict get $full $row] 4]]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
}

set header [format "%-40s %6s %9s %9s %9s %9s" "" cells internal switching leakage total]
set clock_header [format "%-40s %6s %6s %9s %9s %9s %9s" "" cells sinks internal switching leakage total]
set unit_order [by_full_load units]
set full_parts [lsort [dict keys [dict get $results full_load parts]]]
set part_order [concat [lsearch -all -inline $full_parts "ahead of every gate*"] \
  [lsearch -all -inline -not [lsearch -all -inline $full_parts "below *"] "below fine gates*"] \
  [lsearch -all -inline $full_parts "below fine gates*"] {"unit gates" "fine gates"}]
set kind_labels {"clock buffer" "clock buffers" "delay buffer" "delay buffers" "dummy load" "dummy loads"
  "clock gate" "clock gates" "other" "other cells on clock nets"}
set total_sinks [tcl::mathop::+ {*}[dict values $sinks]]
set titles {full_load "full load" half_load "half load" idle "idle"}
if {$clocks eq "propagated"} {
  set clock_text "propagated through the clock tree"
} else {
  set clock_text "ideal, since the database has no clock tree"
}
if {$clock_as_data} {
  set data_note "$clock_as_data pins of other cells sit on clock nets, and those cells stay in their units."
} else {
  set data_note "No other cell has a pin on a clock net."
}
set notes [list \
  "Units are the first level of the RTL instance hierarchy, read from the instance names,\
  with a generate block counted together with its instance. Synthesis and the flow leave\
  [expr {$by_loads + $by_drivers + $no_unit}] of the [dict size $eligible] cells outside the clock network without a\
  hierarchical name. Each of them is charged to the unit of most of its nearest named loads\
  ($by_loads cells), or else of its nearest named drivers ($by_drivers cells), and $no_unit reach neither." \
  "The clock network is traced from the clock ports through buffers and clock gates to the\
  register and SRAM clock pins (sinks), and its cells are not counted in their units. A unit\
  gate clocks other gates, and a fine gate clocks registers only. Delay buffers are the\
  balancing chains that the clock tree stage names delaybuf_* and cfg_clk_delay_*, and\
  dummy loads drive nothing. $data_note" \
  "The standard-cell total is that of report_power, and the rows above it add up to it within\
  0.0005 mW. The $fill_cells fill cells draw no power and are left out. Glitch power is not\
  included, because the activity comes from a simulation without cell delays. The nets from\
  the clock ports to the first buffers are charged to their drivers outside the block. SRAM\
  power is the typical Liberty model's."]

proc ratio_lines {} {
  global limits results full ratio_labels
  set lines [list [format "%-12s %7s %7s  %s" ratio value limit result]]
  dict for {run limit} $limits {
    set ratio [expr {[dict get $results $run total] / $full}]
    lappend lines [format "%-12s %7.3f %7.2f  %s" [dict get $ratio_labels $run] $ratio $limit [verdict $ratio $limit]]
  }
  return $lines
}

foreach name {full_load half_load idle} {
  set result [dict get $results $name]
  set units [dict get $result units]
  set parts [dict get $result parts]
  set kinds [dict get $result kinds]
  set macros [dict get $result macros]

  set lines [list $generator "" "Standard-cell power at [dict get $titles $name]" ""]
  lappend lines [format "%-12s %s" design $::env(POWER_DB)]
  lappend lines [format "%-12s %s" corner "typical, 1.20 V, 25 C"]
  lappend lines [format "%-12s %s" parasitics $parasitics]
  lappend lines [format "%-12s %s" clocks $clock_text]
  lappend lines [format "%-12s %s, %d of %d pins annotated" activity [dict get $result vcd] \
    [dict get $result annotated] [dict get $result pins]] ""

  lappend lines "Power by unit, mW" $header
  foreach unit $unit_order {
    if {[dict exists $units $unit]} {
      lappend lines [row_line $unit [dict get $units $unit]]
    }
  }
  lappend lines [row_line "clock network" [total $kinds]]
  lappend lines [row_line "standard cells" [dict get $result design]] ""

  lappend lines "Clock network by the clock gate above each cell, mW" $clock_header
  foreach part $part_order {
    if {[dict exists $parts $part]} {
      set count [expr {[dict exists $part_sinks $part] ? [dict get $part_sinks $part] : ""}]
      lappend lines [row_line $part [dict get $parts $part] $count]
    }
  }
  lappend lines [row_line "clock network" [total $parts] $total_sinks] ""

  lappend lines "Clock network by kind, mW" $header
  foreach {kind label} $kind_labels {
    if {[dict exists $kinds $kind]} {
      lappend lines [row_line $label [dict get $kinds $kind]]
    }
  }
  lappend lines [row_line "clock network" [total $kinds]] ""

  lappend lines "SRAMs, mW" $header
  foreach sram [lsort [dict keys $macros]] {
    lappend lines [row_line $sram [dict get $macros $sram]]
  }
  lappend lines [row_line "SRAMs" [total $macros]] ""

  lappend lines [format "Leakage is %.4f mW in the standard cells and %.4f mW in the SRAMs." \
    [milliwatts [dict get $result leakage]] [milliwatts [lindex [total $macros] 3]]] ""

  lappend lines "Ratios of standard-cell power to full load (specification, \"Power and clock gating\")"
  lappend lines {*}[ratio_lines] "" "Notes" ""
  foreach note $notes {
    lappend lines $note ""
  }

  set report [open $report_dir/$name.rpt w]
  puts -nonewline $report [join $lines \n]
  close $report
}

# summary
set lines [list $generator "" "Standard-cell power, typical corner" ""]
lappend lines [format "%-12s %s" design $::env(POWER_DB)]
lappend lines [format "%-12s %s" parasitics $parasitics]
lappend lines [format "%-12s %s" clocks $clock_text] ""
lappend lines [format "%-10s %-36s %9s %9s %9s %9s %7s %6s  %s" run activity "cells mW" "clock mW" "leak mW" \
  "SRAMs mW" "to full" limit result]
foreach name {full_load half_load idle} {
  set result [dict get $results $name]
  set ratio [expr {[dict get $result total] / $full}]
  set limit ""
  set outcome ""
  if {[dict exists $limits $name]} {
    set limit [format %.2f [dict get $limits $name]]
    set outcome [verdict $ratio $limit]
  }
  lappend lines [format "%-10s %-36s %9.3f %9.3f %9.3f %9.3f %7.3f %6s  %s" [dict get $titles $name] \
    [dict get $result vcd] [milliwatts [dict get $result total]] [milliwatts [lindex [total [dict get $result kinds]] 4]] \
    [milliwatts [dict get $result leakage]] [milliwatts [lindex [total [dict get $result macros]] 4]] \
    $ratio $limit $outcome]
}
lappend lines "" "The ratios are of standard-cell power to full load, against the limits of the specification,\
  section \"Power and clock gating\". Each run's report (full_load.rpt, half_load.rpt, idle.rpt)\
  gives the power by unit, by clock gate and by SRAM." ""
set report [open $report_dir/summary.rpt w]
puts -nonewline $report [join $lines \n]
close $report

dict for {run limit} $limits {
  set ratio [expr {[dict get $results $run total] / $full}]
  puts [format "power: %s %.3f (limit %.2f) %s" [dict get $ratio_labels $run] $ratio $limit [verdict $ratio $limit]]
}
puts "power: reports in $report_dir"
