source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)
source $::env(ECO_PLAN)
set reports $pnr_dir/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
# fill cells are taken out for the new cells, and the final stage puts back
# every one that still fits, so that the fill of untouched rows is unchanged
set fill_list [open $reports/start_fill.txt w]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $fill_list "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $fill_list
remove_fillers

# plain flops of the new netlist become their scan twins, as at the floorplan
proc scan_master {master} {
  if {[string match sg13g2_dfrbpq_* $master]} {
    return [string map {dfrbpq sdfrbpq} $master]
  }
  return $master
}

proc net_of_iterm {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "eco1_net_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# new cells, each output on a net of its own
set new_cells {}
set new_flops {}
set new_gates {}
foreach entry $eco_cells {
  lassign $entry kind name master
  set master_object [$db findMaster [scan_master $master]]
  if {$master_object eq "NULL"} {
    error "no master [scan_master $master] for $name"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend new_cells $inst
  if {[$master_object findMTerm SCD] ne "NULL"} {
    lappend new_flops $inst
  } elseif {[string match *lgcp* $master]} {
    lappend new_gates $inst
  }
  foreach output [lindex $entry 4] {
    net_of_iterm [$inst findITerm $output]
  }
}

# one tie cell for each constant input
set tie_count 0
proc constant_net {value} {
  global db block tie_count new_cells
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set inst [odb::dbInst_create $block $master "eco1_tie_[incr tie_count]"]
  lappend new_cells $inst
  set output [expr {$value ? "L_HI" : "L_LO"}]
  return [net_of_iterm [$inst findITerm $output]]
}

# an input port's net behind its port buffer, where it has one
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc resolve {reference} {
  global block
  switch [lindex $reference 0] {
    const {
      return [constant_net [lindex $reference 1]]
    }
    port {
      return [port_net [lindex $reference 1]]
    }
    pin - new {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "no cell [lindex $reference 1]"
      }
      return [net_of_iterm [$inst findITerm [lindex $reference 2]]]
    }
  }
  error "unknown reference $reference"
}

# data inputs of the new cells; clock inputs wait for placement
set clock_pins {}
foreach entry $eco_cells {
  lassign $entry kind name master pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_pins [list $inst $pin [lrange $reference 1 end]]
      continue
    }
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# changed inputs of kept cells; the nets that they leave may fall dead
set candidates {}
set rewired 0
foreach entry $eco_rewire {
  lassign $entry kind name pin reference
  if {$kind ne "pin"} {
    error "output port $name changed: not handled"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend candidates [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [resolve $reference]
  incr rewired
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend candidates [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# cells whose outputs drive nothing are swept, with their nets; antenna
# diodes on a swept net go with it
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set swept {}
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend candidates [[$iterm getNet] getName]
      }
    }
    if {[dict exists $start_cells [$inst getName]]} {
      lappend swept [list [$inst getName] [$master getName]]
    }
    odb::dbInst_destroy $inst
  }
}

# new cells start at the mean of the pins that they connect, relaxed a few
# times so that chains of new cells spread between their ends
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [string match sg13g2_antenna* [[$neighbour getMaster] getName]]} {
          continue
        }
        if {[dict exists $placed [$neighbour getName]] && [dict get $placed [$neighbour getName]] == 0} {
          continue
        }
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {[dict get $placed [$inst getName]] == 0} {
    error "new cell [$inst getName] connects to nothing placed"
  }
}

# A new gate that clocks eight registers or fewer drives them from its own
# weak output, so it stands at their centre. Placed between them and its
# enable logic, one gate gave its four flops 196 ps of clock slew.
foreach gate $new_gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0 && [llength $xs] <= 8} {
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# clock domain of each clock net, traced from the ports through buffers,
# delay cells and the clock pins of gates
proc clock_nets {port} {
  global block
  set result {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $result [$net getName]]} {
      continue
    }
    dict set result [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp {^sg13g2_(buf|dlygate|inv)} $master] || ([string match *lgcp* $master] && $pin eq "CLK"))} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $result
}

# the nets of the tree below a source (a port or a gate's output), through
# buffers and delay cells only
proc tree_nets {net {through {^sg13g2_(buf|dlygate)}}} {
  set result [list $net]
  set index 0
  while {$index < [llength $result]} {
    set current [lindex $result $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp $through [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend result $output
      }
    }
  }
  return $result
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# a new input on a buffered net takes the nearest net of its buffer tree
# with room under the fanout limit, not the root
set retapped 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set tree [tree_nets $net {^sg13g2_buf_}]
    if {[llength $tree] < 2} {
      continue
    }
    set best $net
    set best_distance -1
    foreach candidate $tree {
      if {[loads $candidate] >= 8 && $candidate ne $net} {
        continue
      }
      set drivers [lmap other [$candidate getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      if {[llength $drivers] != 1} {
        continue
      }
      set d [distance [lindex $drivers 0] $x $y]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}

# The new loads of each old net hang behind one buffer at the net's driver,
# so that the old paths see one small load and no long wire. Without it the
# added loads on unbuffered decode nets cost an old path 0.4 ns of setup
# after routing.
set isolated 0
set new_loads {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    dict lappend new_loads [$net getName] $iterm
  }
}
dict for {name iterms} $new_loads {
  set net [$block findNet $name]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco1_isolate_[incr isolated]"]
  lappend new_cells $buffer
  lassign [centre [lindex $drivers 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "eco1_isolate_net_$isolated"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
}

# A new clock sink joins the tree of its source at the nearest net with room
# under the fanout limit of 8 whose sinks are of its own kind (gates with
# gates, registers with registers), as the rebuilt tree keeps them apart.
proc sink_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_antenna* $master]} {
    return ""
  }
  return [expr {[string match *lgcp* $master] ? "gate" : ([regexp {^sg13g2_(buf|dlygate)} $master] ? "buffer" : "register")}]
}

# the nearest net below a source with room under the fanout limit whose
# sinks are all of one kind
proc nearest_tap {source kind x y {full 0}} {
  set best ""
  set best_distance 0
  foreach net [tree_nets $source] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {(!$full && [llength $sinks] >= 8) || [llength $sinks] == 0} {
      continue
    }
    set kinds [lsort -unique [lmap iterm $sinks {set k [sink_kind $iterm]; expr {$k eq "" ? [continue] : $k}}]]
    if {$kinds ne $kind} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      continue
    }
    set d [distance [[lindex $drivers 0] getInst] $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set clock_taps {}
set clock_splits {}
set tap_count 0
foreach entry $clock_pins {
  lassign $entry inst pin reference
  if {[lindex $reference 0] eq "port"} {
    set source [[$block findBTerm [lindex $reference 1]] getNet]
  } else {
    set source [[[$block findInst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
  }
  set kind [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "gate" : "register"}]
  lassign [centre $inst] x y
  # A net of the sink's own kind with room serves within 150 um. Where the
  # nearest net of its kind is full, a new leaf buffer on it takes the new
  # sink and the old sink nearest to it, so one old branch gets one buffer
  # more. A new buffer on the nearest net of buffers with room is the last
  # resort.
  lassign [nearest_tap $source $kind $x $y] best best_distance
  if {$best eq "" || $best_distance > 150000} {
    lassign [nearest_tap $source $kind $x $y 1] full full_distance
    if {$full ne "" && ($best eq "" || $full_distance < $best_distance)} {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco1_clock_split_[incr tap_count]"]
      lappend new_cells $buffer
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set best [odb::dbNet_create $block "eco1_clock_split_net_$tap_count"]
      set moved ""
      set moved_distance 0
      foreach iterm [$full getITerms] {
        if {![$iterm isInputSignal] || [sink_kind $iterm] ne $kind} {
          continue
        }
        set d [distance [$iterm getInst] $x $y]
        if {$moved eq "" || $d < $moved_distance} {
          set moved $iterm
          set moved_distance $d
        }
      }
      $moved disconnect
      $moved connect $best
      [$buffer findITerm A] connect $full
      [$buffer findITerm X] connect $best
      set best_distance $full_distance
      lappend clock_splits [list [[$moved getInst] getName] [$full getName] [$buffer getName]]
    }
  }
  if {$best eq ""} {
    lassign [nearest_tap $source $kind $x $y] best best_distance
  }
  if {$best eq ""} {
    lassign [nearest_tap $source buffer $x $y] parent best_distance
    if {$parent eq ""} {
      error "no clock net with room for [$inst getName]/$pin below [$source getName]"
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "eco1_clock_tap_[incr tap_count]"]
    lappend new_cells $buffer
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set best [odb::dbNet_create $block "eco1_clock_tap_net_$tap_count"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $best
  }
  [$inst findITerm $pin] connect $best
  $best setSigType CLOCK
  lappend clock_taps [list [$inst getName] $pin [$best getName] $best_distance]
}

# a new gate's sinks get leaf buffers of 8, placed at their centres
set leaf_count 0
foreach gate $new_gates {
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= 8} {
    continue
  }
  set entries [lmap iterm $sinks {list $iterm {*}[centre [$iterm getInst]]}]
  set entries [lsort -integer -index 1 $entries]
  for {set first 0} {$first < [llength $entries]} {incr first 8} {
    set group [lrange $entries $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco1_clock_leaf_[incr leaf_count]"]
    lappend new_cells $buffer
    set leaf [odb::dbNet_create $block "eco1_clock_leaf_net_$leaf_count"]
    $leaf setSigType CLOCK
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
  }
}

# scan: each new flop takes the scan enable of its nearest flop of the same
# clock and goes into the chain just ahead of it; synchroniser stages are
# left alone, so that no first stage feeds another flop
set domain_nets [dict create clk [clock_nets clk] cfg_clk [clock_nets cfg_clk]]
proc flop_domain {inst} {
  global domain_nets
  set net [[$inst findITerm CLK] getNet]
  foreach domain {clk cfg_clk} {
    if {[dict exists [dict get $domain_nets $domain] [$net getName]]} {
      return $domain
    }
  }
  error "flop [$inst getName] is on no clock"
}

set old_flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"
      && [lsearch -exact $new_flops $inst] < 0 && ![string match *reset_sync.stages* [$inst getName]]} {
    lappend old_flops $inst
  }
}
set stitched {}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set domain [flop_domain $flop]
  lassign [centre $flop] x y
  set nearest ""
  set nearest_distance 0
  foreach other $old_flops {
    set d [distance $other $x $y]
    if {$nearest eq "" || $d < $nearest_distance} {
      if {[flop_domain $other] eq $domain} {
        set nearest $other
        set nearest_distance $d
      }
    }
  }
  set scan_input [$nearest findITerm SCD]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SCD] connect $chain_net
  $scan_input connect [net_of_iterm [$flop findITerm Q]]
  [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  lappend stitched [list [$flop getName] [$nearest getName] $domain $nearest_distance]
}

# only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# the nets whose pins changed, for the routing stage, and the new cells
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set listing [open $reports/patch_nets.txt w]
puts $listing [join $touched "\n"]
close $listing
set listing [open $reports/patch_cells.txt w]
puts $listing [join [lmap inst $new_cells {$inst getName}] "\n"]
close $listing

set summary "eco patch: [llength $new_cells] cells created, $rewired inputs rewired, [llength $swept] start cells swept, [llength $new_flops] flops stitched, [llength $touched] nets changed"
set listing [open $reports/patch_summary.txt w]
puts $listing $summary
close $listing

set report [open $reports/patch.txt w]
puts $report "cells created [llength $new_cells]"
puts $report "inputs rewired $rewired"
puts $report "registers removed [llength $eco_removed]"
puts $report "cells swept [llength $swept]"
puts $report "inputs moved to a buffered copy of their net $retapped"
puts $report "old nets whose new loads hang behind a buffer $isolated"
foreach entry $swept {
  puts $report "  swept $entry"
}
foreach entry $clock_taps {
  puts $report "  clock $entry"
}
foreach entry $clock_splits {
  puts $report "  clock split $entry"
}
foreach entry $stitched {
  puts $report "  scan $entry"
}
close $report
puts $summary
save_stage patch
