set block [ord::get_db_block]

foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set sta_cell($inst) $cell
  set cell_name($inst) [get_full_name $cell]
}

proc is_buffer {master} {
  global buffer_masters
  if {![info exists buffer_masters($master)]} {
    set lib_cell [get_lib_cells */$master]
    set buffer_masters($master) [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
  }
  return $buffer_masters($master)
}

proc is_register_clock {master pin} {
  global register_clocks
  if {![info exists register_clocks($master/$pin)]} {
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    set register_clocks($master/$pin) [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return $register_clocks($master/$pin)
}

proc outputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc carries_clock {inst} {
  global sta_cell
  foreach pin [get_pins -of_objects $sta_cell($inst) -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      return 1
    }
  }
  return 0
}

# clock network, traced from the source of every clock through buffers and
# gates down to the register clock pins. Each cell keeps its root, its driver
# and the nearest clock gate above it.
set queue {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set root [get_full_name $source]
    lappend queue [list [[$block findBTerm $root] getNet] $root NULL NULL]
  }
}
set clock_cells [dict create]
set sinks [dict create]
set clock_as_data 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net root gate driver
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_register_clock $master [[$term getMTerm] getName]]} {
      dict incr sinks [list $gate $root]
      continue
    }
    set driven [outputs $inst]
    if {[is_buffer $master]} {
      set next [[lindex $driven 0] getNet]
      # the tree stage names its balancing chains, which are otherwise plain buffers
      if {$next eq "NULL" || [$next getITermCount] + [$next getBTermCount] < 2} {
        set kind "dummy load"
      } elseif {[string match delaybuf_* $cell_name($inst)] || [string match cfg_clk_delay_* $cell_name($inst)]} {
        set kind "delay buffer"
      } else {
        set kind "clock buffer"
      }
      dict set clock_cells $inst [list $kind $root $gate $driver]
      if {$next ne "NULL"} {
        lappend queue [list $next $root $gate $inst]
      }
    } elseif {[llength $driven] == 0} {
      dict set clock_cells $inst [list "other" $root $gate $driver]
    } elseif {[carries_clock $inst]} {
      dict set clock_cells $inst [list "clock gate" $root $gate $driver]
      foreach output $driven {
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $root $inst $inst]
        }
      }
    } else {
      incr clock_as_data
    }
  }
}

# a unit gate clocks other gates, a fine gate clocks registers only
set unit_gates [dict create]
dict for {inst entry} $clock_cells {
  lassign $entry kind root gate
  if {$kind eq "clock gate" && $gate ne "NULL"} {
    dict set unit_gates $gate 1
  }
}

proc unit_of_name {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  # a generate block is a scope, so its instance is the unit
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc gate_part {gate root} {
  global unit_gates cell_name
  if {$gate eq "NULL"} {
    return "ahead of every gate, $root"
  }
  if {[dict exists $unit_gates $gate]} {
    return "below $cell_name($gate)"
  }
  return "below fine gates of [unit_of_name $cell_name($gate)]"
}

set clock_part [dict create]
dict for {inst entry} $clock_cells {
  lassign $entry kind root gate
  if {$kind ne "clock gate"} {
    dict set clock_part $inst [gate_part $gate $root]
  } elseif {[dict exists $unit_gates $inst]} {
    dict set clock_part $inst "unit gates"
  } else {
    dict set clock_part $inst "fine gates"
  }
}
set part_sinks [dict create]
dict for {key count} $sinks {
  lassign $key gate root
  dict incr part_sinks [gate_part $gate $root] $count
}

# units of the other cells, first from their names
set unit_of [dict create]
set eligible [dict create]
set srams {}
set fill_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend srams $inst
  } elseif {$type eq "CORE_SPACER"} {
    incr fill_cells
  } elseif {![dict exists $clock_cells $inst]} {
    dict set eligible $inst 1
    set unit [unit_of_name $cell_name($inst)]
    if {$unit ne ""} {
      dict set unit_of $inst $unit
    }
  }
}
set named [dict size $unit_of]

proc driver {net} {
  global drivers
  if {![info exists drivers($net)]} {
    set drivers($net) ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set drivers($net) [$term getInst]
        break
      }
    }
  }
  return $drivers($net)
}

# Cells without a hierarchical name go to the unit that most of their nearest
# named neighbours belong to, first along their loads, from the registers
# backward, then along their drivers. Ties go to the first unit by name.
proc spread {frontier direction} {
  global unit_of eligible
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set unit [dict get $unit_of $inst]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set neighbours {}
        if {$direction eq "backward" && [$term isInputSignal]} {
          set neighbours [list [driver $net]]
        } elseif {$direction eq "forward" && [$term isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend neighbours [$load getInst]
            }
          }
        }
        foreach neighbour $neighbours {
          if {$neighbour ne "" && [dict exists $eligible $neighbour] && ![dict exists $unit_of $neighbour]} {
            dict update votes $neighbour tally {
              dict incr tally $unit
            }
          }
        }
      }
    }
    set frontier {}
    dict for {inst tally} $votes {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $tally]]
      dict set unit_of $inst [lindex $ranked 0]
      lappend frontier $inst
    }
  }
}

spread [dict keys $unit_of] backward
set by_loads [expr {[dict size $unit_of] - $named}]
spread [dict keys $unit_of] forward
set by_drivers [expr {[dict size $unit_of] - $named - $by_loads}]
set no_unit [expr {[dict size $eligible] - [dict size $unit_of]}]
dict for {inst flag} $eligible {
  if {![dict exists $unit_of $inst]} {
    dict set unit_of $inst "no unit"
  }
}
