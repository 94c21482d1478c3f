source flow/scripts/load.tcl
load_stage $pnr_dir/scan.odb
set reports $pnr_dir/reports
file mkdir $reports

# Spare clock gates join the clk tree as sinks like any other gate, so
# their dont_touch is lifted for this stage. Their outputs are detached until
# the tree is balanced, so that the tree builder and the delay chains below
# never reach the spare flops.
set spare_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    lappend spare_gates [list $inst $net]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $output disconnect
  }
}
puts "spare clock gates detached: [llength $spare_gates]"

# trees for clk and cfg_clk through the clock gates. Liberty's fanout limit
# of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The tree
# builder's own balancing is left out: it put about 180 sg13g2_buf_16 in
# chains ahead of the gates, which toggled whatever the load (run record 14).
# Buffers 200 um apart gave fewer buffers and fewer hold repairs than 100 um
# on this placement (run record 17).
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -no_insertion_delay

# the tree builder can leave a root buffer above the fanout limit of 8 on a
# gated net, so such a buffer gets a twin that takes the western half of
# its sinks
set db [ord::get_db]
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $sinks] <= 8} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  foreach entry [lrange $by_x 0 [expr {[llength $by_x] / 2 - 1}]] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr split
}
puts "split $split clock buffers above the fanout limit"
detailed_placement

# upper levels from the clk pin and from each unit gate. These run at every
# load, and the tree builder grew H-trees of up to eight levels there for 27
# to 150 sinks, so they are rebuilt as levels of at most 8 buffers, each at
# the centre of the sinks that it drives. Clock gates, leaf clusters and
# single registers are the sinks.
proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc upper_tree {net internal_name} {
  upvar $internal_name internal
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match clkbuf* [$inst getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm X] getNet]
    set cluster 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![is_flop [$load getInst]]} {
        set cluster 0
      }
    }
    if {$cluster} {
      lappend sinks $iterm
    } else {
      lappend internal $inst
      lappend sinks {*}[upper_tree $output internal]
    }
  }
  return $sinks
}

# groups of at most 8, cut along the longer side so that all but one hold 8
proc sink_groups {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set count [llength $sorted]
  set groups [expr {($count + 7) / 8}]
  set first [expr {8 * (($groups + 1) / 2)}]
  if {$first >= $count} {
    set first [expr {$count / 2}]
  }
  return [concat [sink_groups [lrange $sorted 0 [expr {$first - 1}]]] [sink_groups [lrange $sorted $first end]]]
}

set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set tree_count 0

proc tree_buffer {x y} {
  global block tree_master tree_count
  set name clktree_$tree_count
  incr tree_count
  set inst [odb::dbInst_create $block $tree_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# items are {iterm x y kind}. Registers and clock gates are grouped apart at
# every level, so that a subtree of registers can share one delay chain, and
# the driver net ends up driving at most 8 items.
proc tree_levels {net items} {
  if {[llength $items] <= 8} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return
  }
  set upper {}
  foreach kind {register gate} {
    set these [lsearch -all -inline -exact -index 3 $items $kind]
    if {$these eq ""} {
      continue
    }
    foreach group [sink_groups $these] {
      if {[llength $group] == 1} {
        lappend upper [lindex $group 0]
        continue
      }
      lassign [centre $group] x y
      set buffer [tree_buffer $x $y]
      foreach item $group {
        [lindex $item 0] connect [[$buffer findITerm X] getNet]
      }
      lappend upper [list [$buffer findITerm A] $x $y $kind]
    }
  }
  tree_levels $net $upper
}

set block [ord::get_db_block]
set roots [list [[$block findBTerm clk] getNet]]
foreach name {u_front_gate.u_cell u_gap_gate.u_cell u_back_gate.u_cell} {
  lappend roots [[[$block findInst $name] findITerm GCLK] getNet]
}
set tree_sinks {}
set internal {}
foreach root $roots {
  dict set tree_sinks [$root getName] [upper_tree $root internal]
}

# remove_buffers leaves every sink of the old levels on its root net, and
# the tree builder's dummy loads, which balanced those levels, go with them
remove_buffers {*}[lmap inst $internal {$inst getName}]
foreach root $roots {
  set root [$block findNet [$root getName]]
  set items {}
  foreach iterm [dict get $tree_sinks [$root getName]] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[$iterm getNet] ne $root} {
      error "[$inst getName] is not on [$root getName] after the old levels went"
    }
    lappend items [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }

  # registers and clock gates are grouped apart
  set kinds {}
  foreach item $items {
    set inst [[lindex $item 0] getInst]
    if {[is_flop $inst] || [string match clkbuf* [$inst getName]]} {
      lappend kinds [list {*}$item register]
    } else {
      lappend kinds [list {*}$item gate]
    }
  }

  # a buffer at the driver, since a clock gate's output is weak
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} {
    set pin_box [[$block findBTerm clk] getBBox]
    set x [expr {[[$block getCoreArea] xMin] + 2000}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] found x y
  }
  set top [tree_buffer $x $y]
  foreach item $items {
    [lindex $item 0] disconnect
  }
  [$top findITerm A] connect $root
  tree_levels [[$top findITerm X] getNet] $kinds
  puts [format "tree from %s: %d sinks" [$root getName] [llength $items]]
}
puts [format "tree levels: %d buffers removed, %d placed" [llength $internal] $tree_count]
detailed_placement

# clock buffers sized for their load. The tree builder puts sg13g2_buf_16 at
# every level, though nearly every clock net carries less than 60 fF. A leaf
# drives up to 15 fF per unit of drive strength (about 0.13 ns of transition
# at the slow corner), and a buffer that drives further buffers keeps at
# least sg13g2_buf_8, whose stage delay is close to sg13g2_buf_16's.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
set resized {}
foreach cell [get_cells {clkbuf* clktree_*}] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
    error "no capacitance for [get_full_name $net]"
  }
  set leaf 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set leaf 0
    }
  }
  if {$leaf && $load <= 0.060} {
    set master sg13g2_buf_4
  } elseif {$load <= 0.120} {
    set master sg13g2_buf_8
  } else {
    set master sg13g2_buf_16
  }
  if {[get_property $cell ref_name] ne $master} {
    replace_cell $cell $master
    dict incr resized $master
  }
}
puts "clock buffers resized: $resized"
detailed_placement

# registers that the tree reaches early get small delay cells on their own
# branch, after their fine clock gate or ahead of their leaf buffer on the
# root, up to the mean arrival of the registers behind two gates. A delay
# cell drives only the buffer that takes over the branch's loads.
set delay_cell sg13g2_dlygate4sd3_1

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match *df* $ref]} {
      lappend sinks $pin
    } elseif {[string match sg13g2_buf* $ref] || [string match sg13g2_dlygate* $ref]} {
      set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend sinks {*}[clock_sinks $out]
    }
  }
  return $sinks
}

proc clock_gates_below {net} {
  set gates {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "sg13g2_slgcp_1"} {
      lappend gates $cell
    } elseif {[string match sg13g2_buf* $ref] || [string match sg13g2_dlygate* $ref]} {
      set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend gates {*}[clock_gates_below $out]
    }
  }
  return $gates
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set delay_count 0

# a chain of delay cells ahead of one pin, or ahead of a new buffer that
# takes over the given loads
proc delay_branch {net load_pins count} {
  global delay_cell
  if {$count <= 0} return
  set driver [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $load_pins \
    -buffer_name clock_delay -net_name clock_delay_net]
  set chain_input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
  for {set step 0} {$step < $count} {incr step} {
    set cell [insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $chain_input] \
      -buffer_name clock_delay -net_name clock_delay_net]
    set chain_input [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

proc clock_root {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return [get_name $net] }
    set cell [get_cells -of_objects $driver]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == A || name == CLK"]]
  }
}

proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { return $cell }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# branches: the registers below each fine clock gate (one that clocks no other
# gate), taken at the gate's output net, and the registers of each leaf net
# that no fine gate clocks, on the root or below a unit gate
proc clock_branches {} {
  set branches {}
  foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1 && name !~ spare_*" *] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    set sinks [clock_sinks $net]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {$sinks ne "" && [clock_gates_below $net] eq "" && [clock_root [lindex $sinks 0]] eq "clk"} {
      lappend branches [list [get_name $net] [lmap pin $loads {get_full_name $pin}] $sinks]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf*" {clkbuf* clktree_*}] -filter "name == X"] {
    set net [get_nets -of_objects $pin]
    set flops {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match *df* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend flops $load
      }
    }
    if {$flops eq "" || [clock_root [lindex $flops 0]] ne "clk"} continue
    set gate [gate_of $pin]
    if {$gate ne "" && [clock_gates_below [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]] eq ""} continue
    lappend branches [list [get_name $net] [lmap flop $flops {get_full_name $flop}] $flops]
  }
  return $branches
}

proc deep_arrival {} {
  set pins {}
  foreach branch [clock_branches] {
    lassign $branch net loads sinks
    set gate [gate_of [lindex $sinks 0]]
    if {$gate eq ""} continue
    if {[gate_of [get_pins -of_objects $gate -filter "name == CLK"]] ne ""} {
      lappend pins {*}$sinks
    }
  }
  return [mean_arrival $pins]
}

# net of a buffer's output, or nothing for a buffer whose loads the balancing
# has taken over
proc buffer_output_net {pin} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  return [get_name $net]
}

# the delay that every early branch below a net still needs, or -1 where
# a load is not part of such a branch
proc uniform_need {net} {
  upvar #0 counts counts need need
  if {[dict exists $need $net]} {
    return [dict get $need $net]
  }
  set least ""
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *df* $ref] && [dict exists $counts $net]} {
      set value [lindex [dict get $counts $net] 1]
    } elseif {[string match sg13g2_buf* $ref] && [set out [buffer_output_net $pin]] ne ""} {
      set value [uniform_need $out]
    } else {
      set value -1
    }
    if {$value < 0} {
      set least -1
      break
    }
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  if {$least eq ""} {
    set least -1
  }
  dict set need $net $least
  return $least
}

proc subtract_need {net amount} {
  upvar #0 counts counts
  if {[dict exists $counts $net]} {
    lassign [dict get $counts $net] loads count
    dict set counts $net [list $loads [expr {$count - $amount}]]
  }
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]] && [set out [buffer_output_net $pin]] ne ""} {
      subtract_need $out $amount
    }
  }
}

set margin 0.20
set step_delay 0.0
estimate_parasitics -placement
set target [deep_arrival]
set ceiling [latest_arrival [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df* && name !~ spare_*" *] -filter "name == CLK"]]
puts [format "balance target %.3f ns (registers behind two gates), clk mean %.3f ns" $target [mean_clock_arrival clk slow]]
for {set pass 0} {$pass < 2} {incr pass} {
  set early_branches {}
  foreach branch [clock_branches] {
    lassign $branch net loads sinks
    set early [expr {$target - [mean_arrival $sinks]}]
    if {$early >= $margin} {
      lappend early_branches [list $net $loads $sinks $early]
    }
  }
  if {$early_branches eq ""} break
  if {$step_delay == 0.0} {
    lassign [lindex $early_branches 0] net loads sinks early
    set before [mean_arrival $sinks]
    delay_branch $net $loads 1
    estimate_parasitics -placement
    set step_delay [expr {[mean_arrival $sinks] - $before}]
    set early_branches [lrange $early_branches 1 end]
    puts [format "delay step %.3f ns" $step_delay]
  }
  set counts {}
  foreach branch $early_branches {
    lassign $branch net loads sinks early
    set room [expr {int(($ceiling - [latest_arrival $sinks]) / $step_delay)}]
    set count [expr {min(int(round($early / $step_delay)), $room)}]
    if {$count > 0} {
      dict set counts $net [list $loads $count]
    }
  }

  # A net whose every load is a register of its own early branch, or a
  # buffer that leads only to such nets, can take the shortest of their
  # chains once, ahead of its driving buffer. The highest such net takes it,
  # which also saves the buffer that a chain after the branch would need.
  set added 0
  set shared_chains 0
  while {1} {
    set need {}
    set placed 0
    foreach net [dict keys $counts] {
      if {[lindex [dict get $counts $net] 1] <= 0} {
        continue
      }
      set top ""
      set current $net
      while {1} {
        set driver [get_pins -quiet -of_objects [get_nets $current] -filter "direction == output"]
        if {$driver eq "" || ![string match sg13g2_buf* [get_property [get_cells -of_objects $driver] ref_name]]} {
          break
        }
        if {[uniform_need $current] <= 0} {
          break
        }
        set top $current
        set current [get_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]]
      }
      if {$top eq ""} {
        continue
      }
      set shared [uniform_need $top]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $top] -filter "direction == output"]]
      set above [get_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
      set chain_input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
      for {set step 0} {$step < $shared} {incr step} {
        set cell [insert_buffer -buffer_cell $delay_cell -net $above -load_pins [list $chain_input] \
          -buffer_name clock_delay -net_name clock_delay_net]
        set chain_input [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
      }
      subtract_need $top $shared
      incr added $shared
      incr shared_chains
      set placed 1
      break
    }
    if {!$placed} {
      break
    }
  }
  dict for {net entry} $counts {
    lassign $entry loads count
    delay_branch $net $loads $count
    incr added $count
  }
  puts "shared delay chains: $shared_chains"
  estimate_parasitics -placement
  puts [format "balance pass %d: %d branches, %d delay cells, clk mean %.3f ns" $pass [llength $early_branches] $added [mean_clock_arrival clk slow]]
}
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# cfg_clk reaches about 120 flops and clk about 3,200 behind two levels of
# gates, so the cfg_clk tree arrives some 2 ns earlier. Buffers at its root
# bring it to the mean arrival of clk, because the crossings between the two
# are timed as aligned clocks.
set db [ord::get_db]
set block [ord::get_db_block]
set delay_master [$db findMaster sg13g2_buf_2]
set root_net [[$block findBTerm cfg_clk] getNet]
set root_box [[$block findBTerm cfg_clk] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + 2000}]
set root_y [$root_box yMin]
set delay_buffers 0

proc delay_cfg_clk {count} {
  global block delay_master root_net root_x root_y delay_buffers
  for {set step 0} {$step < $count} {incr step} {
    set name cfg_clk_delay_$delay_buffers
    set inst [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $root_net
    [$inst findITerm X] connect $net
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    incr delay_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
puts [format "cfg_clk mean arrival %.3f ns before clk" $gap]
set step_delay 0.1
set probe [expr {min(4, int($gap / $step_delay))}]
if {$probe > 0} {
  set after [delay_cfg_clk $probe]
  set step_delay [expr {($gap - $after) / $probe}]
  set gap $after
  set remaining [expr {int(round($gap / $step_delay))}]
  if {$remaining > 0} {
    set gap [delay_cfg_clk $remaining]
  }
  while {$gap > $step_delay / 2 && $delay_buffers < 80} {
    set gap [delay_cfg_clk 1]
  }
}
puts [format "cfg_clk delayed by %d buffers of %.3f ns, now %.3f ns before clk" $delay_buffers $step_delay $gap]

# spare gates drive their flops again, and are kept from repair
foreach entry $spare_gates {
  lassign $entry inst net
  [$inst findITerm GCLK] connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/cts_hold_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $reports/cts_setup_before_repair.rpt

# setup at the slow corner, hold at the fast one. Scan enable is left free
# here so that the shift paths between neighbouring flops get hold repair.
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -match_cell_footprint -sequence unbuffer,sizeup,swap,clone,split
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
# hold buffers in front of the SRAM data pins break their 0.6 ns slew limit
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/cts_hold_fast.rpt
report_checks -path_delay max -corner slow -path_group asynchronous -digits 3 > $reports/cts_recovery_slow.rpt
report_checks -path_delay min -corner fast -path_group asynchronous -digits 3 > $reports/cts_removal_fast.rpt
save_stage cts
