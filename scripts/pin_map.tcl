read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
  global unit
  return [format %.2f [expr {$value / $unit}]]
}

# edge of one pin shape, and its position along that edge from the south-west corner
proc edge_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { return [list west $y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $y] }
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  return {}
}

# signal pins by bus
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $shapes]} {
    error "pin_map: port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $shapes {
      dict lappend supplies $name $box
    }
    continue
  }
  set bus $name
  set index {}
  regexp {^(.+)\[([0-9]+)\]$} $name -> bus index
  foreach box $shapes {
    set found [edge_of $box]
    if {![llength $found]} {
      error "pin_map: pin $name at ([microns [$box xMin]], [microns [$box yMin]]) is on no edge of the die"
    }
    lassign $found edge position
    set layer [[$box getTechLayer] getName]
    set key [list $bus $edge $layer]
    dict lappend groups $key [list $position $index]
    dict lappend along $edge $position
  }
}

set rows {}
foreach {key pins} $groups {
  lassign $key bus edge layer
  set positions [lmap pin $pins {lindex $pin 0}]
  set indices [lsearch -all -inline -not [lmap pin $pins {lindex $pin 1}] {}]
  set label $bus
  if {[llength $indices]} {
    set label "$bus\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  set first [tcl::mathfunc::min {*}$positions]
  set last [tcl::mathfunc::max {*}$positions]
  lappend rows [list [lsearch {west south north east} $edge] $first $label $edge $layer [llength $pins] $last]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set out [open $::env(PIN_MAP_OUT) w]
set rule "============================ ====== ====== ===== ========= ========="
puts $out $rule
puts $out [format "%-28s %-6s %-6s %5s %9s %9s" port edge layer pins from to]
puts $out $rule
set total 0
foreach row $rows {
  lassign $row order first label edge layer count last
  puts $out [format "%-28s %-6s %-6s %5d %9s %9s" "``$label``" $edge $layer $count [microns $first] [microns $last]]
  incr total $count
  dict incr edges $edge $count
}
puts $out $rule
puts $out ""

# supply straps
set rule "======= ========= ====== ========= ========= ========= ========= ======= ======="
puts $out $rule
puts $out [format "%-7s %-9s %6s %9s %9s %9s %9s %7s %7s" net layer straps width "first x" "last x" pitch "low y" "high y"]
puts $out $rule
foreach {net shapes} $supplies {
  set layers [lsort -unique [lmap box $shapes {[$box getTechLayer] getName}]]
  if {[llength $layers] != 1} {
    error "pin_map: supply $net has pins on [join $layers {, }]"
  }
  set centres [lsort -integer [lmap box $shapes {expr {([$box xMin] + [$box xMax]) / 2}}]]
  set widths [lsort -unique -integer [lmap box $shapes {expr {[$box xMax] - [$box xMin]}}]]
  set pitches [lsort -unique -integer [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] {expr {$right - $left}}]]
  if {[llength $pitches] > 1} {
    set pitch "[microns [lindex $pitches 0]] to [microns [lindex $pitches end]]"
  } else {
    set pitch [microns [lindex $pitches 0]]
  }
  set low [tcl::mathfunc::min {*}[lmap box $shapes {$box yMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $shapes {$box yMax}]]
  puts $out [format "%-7s %-9s %6d %9s %9s %9s %9s %7s %7s" "``$net``" $layers [llength $shapes] [join [lmap width $widths {microns $width}] ,] \
    [microns [lindex $centres 0]] [microns [lindex $centres end]] $pitch [microns $low] [microns $high]]
}
puts $out $rule
close $out

# closest pin spacing on each edge
foreach {edge positions} $along {
  set positions [lsort -integer $positions]
  set closest [tcl::mathfunc::min {*}[lmap left [lrange $positions 0 end-1] right [lrange $positions 1 end] {expr {$right - $left}}]]
  puts "pin_map: $edge edge [llength $positions] pins from [microns [lindex $positions 0]] to [microns [lindex $positions end]] um, closest [microns $closest] um apart"
}
puts "pin_map: $total signal pins ([join [lmap {edge count} $edges {string cat "$count $edge"}] {, }]), [dict size $supplies] supplies, in $::env(PIN_MAP_OUT)"
