source flow/scripts/load.tcl
load_stage $pnr_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

source flow/scripts/spare_cells.tcl
set islands $spare_islands
set flop_master $spare_flop_master
set flops_per_island $spare_flops_per_island
set gate_master $spare_gate_master
set logic_cells $spare_logic_cells
set buffer_cells $spare_buffer_cells
set tie_fanout $spare_tie_fanout

# island outline and its distance from row ends, which lie at the core
# edge and at the macro halos
set island_sites 100
set island_margin 20.0
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set island_width [expr {$island_sites * $site_width}]
set margin [expr {int(ceil([ord::microns_to_dbu $island_margin] / double($site_width))) * $site_width}]

# rows by height, with their segments
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

proc covered {y x_low x_high} {
  global rows
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach segment [dict get $rows $y] {
    if {[lindex $segment 0] <= $x_low && [lindex $segment 1] >= $x_high} {
      return 1
    }
  }
  return 0
}

proc row_orient {y x} {
  global rows
  foreach segment [dict get $rows $y] {
    if {[lindex $segment 0] <= $x && [lindex $segment 1] > $x} {
      return [lindex $segment 2]
    }
  }
  error "no row at ($x, $y)"
}

# cells of one island in placement order, each as {name master}. The clock
# gate stands among its flops, because its weak output drives all of them.
proc island_cells {island} {
  global flop_master flops_per_island gate_master logic_cells buffer_cells
  set cells {}
  for {set i 0} {$i < $flops_per_island} {incr i} {
    if {$i == $flops_per_island / 2} {
      lappend cells [list spare_${island}_clock_gate $gate_master]
    }
    lappend cells [list spare_${island}_flop_$i $flop_master]
  }
  foreach {master count} [concat $logic_cells $buffer_cells] {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${island}_[string range $master 7 end]_$i $master]
    }
  }
  return $cells
}

proc tied_pins {master} {
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    if {$pin eq "CLK"} {
      continue
    }
    if {$pin eq "RESET_B"} {
      lappend high $pin
    } else {
      lappend low $pin
    }
  }
  return [list $low $high]
}

# row length of one island, cells and ties with a free site after each
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
set length 0
set pins_low 0
set pins_high 0
foreach entry [island_cells 0] {
  set master [$db findMaster [lindex $entry 1]]
  incr length [expr {[$master getWidth] + $site_width}]
  lassign [tied_pins $master] low high
  incr pins_low [llength $low]
  incr pins_high [llength $high]
}
set ties [expr {($pins_low + $tie_fanout - 1) / $tie_fanout + ($pins_high + $tie_fanout - 1) / $tie_fanout}]
incr length [expr {$ties * ($tie_width + $site_width)}]
set island_rows [expr {int(ceil(1.3 * $length / $island_width))}]
set island_height [expr {$island_rows * $row_height}]
puts [format "island: %d cells and %d ties in %d rows of %.2f um" [llength [island_cells 0]] $ties $island_rows \
  [ord::dbu_to_microns $island_width]]

# every legal island, with all its rows present and the margin on each side
set candidates {}
set x_step [expr {10 * $site_width}]
set margin_rows [expr {int(ceil(double($margin) / $row_height))}]
for {set index $margin_rows} {$index + $island_rows + $margin_rows <= [llength $row_ys]} {incr index} {
  set y [lindex $row_ys $index]
  set segments [dict get $rows $y]
  set x_low [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
  set x_high [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
  for {set x [expr {$x_low + $margin}]} {$x + $island_width + $margin <= $x_high} {incr x $x_step} {
    set legal 1
    for {set r [expr {$index - $margin_rows}]} {$r < $index + $island_rows + $margin_rows} {incr r} {
      if {![covered [lindex $row_ys $r] [expr {$x - $margin}] [expr {$x + $island_width + $margin}]]} {
        set legal 0
        break
      }
    }
    if {$legal} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] < $islands} {
  error "only [llength $candidates] legal island positions"
}

# islands spread over the row area by k-means over points of every row, one
# point per island width, started from points evenly spaced in x
set points {}
foreach y $row_ys {
  foreach segment [dict get $rows $y] {
    for {set x [lindex $segment 0]} {$x + $island_width <= [lindex $segment 1]} {incr x $island_width} {
      lappend points [list [expr {$x + $island_width / 2}] [expr {$y + $row_height / 2}]]
    }
  }
}
set points [lsort -integer -index 0 $points]
set centres {}
for {set i 0} {$i < $islands} {incr i} {
  lappend centres [lindex $points [expr {int(($i + 0.5) * [llength $points] / $islands)}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set sums [lrepeat $islands {0 0 0}]
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance Inf
    for {set i 0} {$i < $islands} {incr i} {
      lassign [lindex $centres $i] cx cy
      set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $sums $best] sx sy count
    lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set centres [lmap sum $sums {
    lassign $sum sx sy count
    list [expr {$sx / $count}] [expr {$sy / $count}]
  }]
}

# each centre takes the nearest legal island that overlaps no other
set boxes {}
foreach centre $centres {
  lassign $centre cx cy
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    lassign $candidate x y
    set x_high [expr {$x + $island_width}]
    set y_high [expr {$y + $island_height}]
    set free 1
    foreach box $boxes {
      lassign $box bx_low by_low bx_high by_high
      if {$x < $bx_high + $margin && $bx_low < $x_high + $margin && $y < $by_high + $margin && $by_low < $y_high + $margin} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set distance [expr {double($x + $island_width / 2 - $cx) ** 2 + double($y + $island_height / 2 - $cy) ** 2}]
    if {$distance < $best_distance} {
      set best [list $x $y $x_high $y_high]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free island near ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy])"
  }
  lappend boxes $best
}

# next place in the island's rows, a free site after each cell
proc place_next {inst} {
  upvar x x y y x_low x_low x_high x_high y_high y_high
  global site_width row_height
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x_high} {
    set x $x_low
    incr y $row_height
  }
  if {$y + $row_height > $y_high} {
    error "island full at [$inst getName]"
  }
  $inst setOrient [row_orient $y $x]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [expr {$width + $site_width}]
}

# create, place and tie. The gate's clock is clk itself, so that an ECO
# that frees a gate finds a timed clock, and its output clocks only the
# island's flops. Spare flops join no scan chain. Their scan data and scan
# enable are tied low like their data, and their reset is tied inactive.
set clock_net [[$block findBTerm clk] getNet]
set spare_insts {}
set spare_nets {}
for {set island 0} {$island < $islands} {incr island} {
  lassign [lindex $boxes $island] x_low y_low x_high y_high
  set x $x_low
  set y $y_low
  set gated_net [odb::dbNet_create $block spare_${island}_gated_clock]
  $gated_net setSigType CLOCK
  set ties {low {} high {}}
  set tie_loads {low 0 high 0}
  set created {}

  foreach entry [island_cells $island] {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    lassign [tied_pins $master] low high
    foreach level {low high} pins [list $low $high] {
      foreach pin $pins {
        if {[dict get $tie_loads $level] == 0} {
          set tie_master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
          set tie_index [llength [dict get $ties $level]]
          set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${island}_[string range $tie_master 7 end]_$tie_index]
          set tie_net [odb::dbNet_create $block spare_${island}_tie_${level}_$tie_index]
          [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $tie_net
          dict lappend ties $level $tie_net
          lappend created $tie
          place_next $tie
        }
        [$inst findITerm $pin] connect [lindex [dict get $ties $level] end]
        dict set tie_loads $level [expr {([dict get $tie_loads $level] + 1) % $tie_fanout}]
      }
    }
    if {$master_name eq $gate_master} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm GCLK] connect $gated_net
    } elseif {$master_name eq $flop_master} {
      [$inst findITerm CLK] connect $gated_net
    }
    place_next $inst
  }

  lappend spare_insts {*}$created
  lappend spare_nets $gated_net {*}[dict get $ties low] {*}[dict get $ties high]

  # the island's outline, for the spare-cell check
  odb::dbStringProperty_create $block spare_island_$island "$x_low $y_low $x_high $y_high"
  puts [format "spare island %d: (%.2f, %.2f) to (%.2f, %.2f), %d cells" $island \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high] \
    [llength $created]]
}
puts "spare cells: [llength $spare_insts] in $islands islands"

# supplies first, because global_connect passes over dont_touch cells
global_connect

# kept from repair, buffering, scan stitching and the clock tree
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

report_design_area
save_stage spares
