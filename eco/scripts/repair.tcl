source flow/scripts/load.tcl
source flow/scripts/extracted.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/route.odb
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set hold_margin 0.05
set setup_margin 0.3

set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# placement estimates under the extraction, so that nets changed here are
# estimated and the others timed as extracted
estimate_parasitics -placement
set ::env(EXTRACT_DB) $pnr_dir/route.odb
set ::env(EXTRACT_SPEF) $pnr_dir/repair_before.spef
exec openroad -no_init -threads 4 -exit flow/scripts/extract.tcl > $pnr_dir/repair_before.extract.log 2>@1
read_extracted $pnr_dir/repair_before.spef
unset_case_analysis [get_ports scan_en]
puts "ECO 2: before repair"
report_worst_slack -max
report_worst_slack -min

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# unused spare buffers of every size
set free_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_buf_[124]_} [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
    lappend free_buffers $inst
  }
}

set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# one spare buffer ahead of a load pin, from the island nearest the pin
proc delay_pin {iterm} {
  global block free_buffers
  set near [centre [$iterm getInst]]
  set best ""
  foreach inst $free_buffers {
    if {$best eq "" || [distance [centre $inst] $near] < [distance [centre $best] $near]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no spare buffer left"
  }
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]
  set net [$iterm getNet]
  set input [$best findITerm A]
  set tie [$input getNet]
  touch $tie
  $input disconnect
  set output [odb::dbNet_create $block "eco2_[$best getName]_X"]
  [$best findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $input connect $net
  touch $net
  touch $output
  return $best
}

proc through_slack {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# the first input pin after the start of a path, so that the delay sits on
# the branch that the new launch takes and not on older paths into the same
# endpoint
proc first_load {path} {
  set points [get_property $path points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return [get_property $path endpoint]
}

# hold, a buffer at a time ahead of the first load of each path below the
# margin, while the setup through that pin keeps its own margin; the
# estimates are taken again after each round
set listing [open $reports/repair_hold.txt w]
set inserted 0
for {set round 0} {$round < 16} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # every figure is read before the netlist changes, since an edit leaves the
  # timer's paths behind
  set misses {}
  foreach path $paths {
    # a path of the base layout within the margin is left as it was signed off
    set start [get_full_name [get_property $path startpoint]]
    set pin [first_load $path]
    if {[get_property $path slack] >= 0 && ![string match spare_* $start] && ![string match spare_* [get_full_name $pin]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $misses $name]} {
      continue
    }
    dict set misses $name [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pin]
  }
  # a new search frees the paths of the one before, so setup is read after
  set checked {}
  dict for {name figures} $misses {
    lassign $figures hold endpoint pin
    dict set checked $name [list $hold [through_slack $pin max] $endpoint $pin]
  }
  set misses $checked
  set changed 0
  dict for {name figures} $misses {
    lassign $figures hold setup endpoint pin
    if {$setup < $setup_margin} {
      puts $listing [format "round %d %s hold %.3f setup %.3f: no room for a buffer" $round $name $hold $setup]
      continue
    }
    # about 0.05 ns a buffer at the fast corner, so a round adds no more
    # than the miss asks for
    set count [expr {max(1, min(8, int(($hold_margin - $hold) / 0.05)))}]
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
      lappend buffers [[delay_pin [sta::sta_to_db_pin $pin]] getName]
    }
    puts $listing [format "round %d %s (to %s) hold %.3f setup %.3f: %s" $round $name $endpoint $hold $setup $buffers]
    incr inserted $count
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  read_extracted $pnr_dir/repair_before.spef
}
close $listing
puts "ECO 2: $inserted spare buffers for hold"

# Every tie that the repair left without loads takes the tied input of an
# unused spare of its island from another tie, as in the patch stage, once
# the buffers are all taken.
set kept 0
foreach tie [$block getNets] {
  if {![regexp {^spare_([0-9]+)_tie_low_} [$tie getName] -> island] || [llength [$tie getITerms]] != 1} {
    continue
  }
  set donor ""
  foreach other [$block getNets] {
    if {![regexp "^spare_${island}_tie_low_" [$other getName]] || [llength [$other getITerms]] < 3} {
      continue
    }
    foreach iterm [$other getITerms] {
      set output [lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$iterm isInputSignal] && $output ne "" && [$output getNet] eq "NULL"} {
        set donor $iterm
        break
      }
    }
    if {$donor ne ""} {
      break
    }
  }
  if {$donor eq ""} {
    error "no unused input of island $island can keep [$tie getName]"
  }
  touch [$donor getNet]
  touch $tie
  $donor disconnect
  $donor connect $tie
  incr kept
}
puts "ECO 2: $kept ties given an unused input from another tie"
report_worst_slack -max
report_worst_slack -min

foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 1
  }
}
set listing [open $reports/repair_nets.txt w]
puts $listing [join [dict keys $touched] "\n"]
close $listing
save_stage repair
