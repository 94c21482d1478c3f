set placed_path [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/pnr/place.odb"}]
set final_path [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/flow/final/vsync.odb"}]

# spare cells of the release plan, by kind
set plan {flop 64 clock_gate 8 logic 600 buffer 400}
set tie_fanout 8
set max_depth 64

set failures 0
proc problem {text} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "  FAIL $text"
  }
}

proc kind {master} {
  switch -glob $master {
    sg13g2_sdf* { return flop }
    sg13g2_slgcp_* { return clock_gate }
    sg13g2_buf_* { return buffer }
    sg13g2_tie* { return tie }
    default { return logic }
  }
}

proc island_of {name} {
  if {![regexp {^spare_([0-9]+)_} $name -> island]} {
    return ""
  }
  return $island
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a net of the free-running clk, reached from the port through buffers only
proc on_clock {net} {
  global max_depth
  for {set depth 0} {$depth < $max_depth} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc load_database {path} {
  if {![file exists $path]} {
    puts "check_spares: FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# one database: counts, islands, placement and connections. Returns a dict
# of every spare's master, location and orientation.
proc check_database {path} {
  global plan tie_fanout failures
  set block [load_database $path]
  set start $failures
  puts "spare cells in $path"

  set cells {}
  set masters {}
  set kinds {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict set cells $name [list $master {*}[$inst getLocation] [$inst getOrient]]
    dict incr masters $master
    dict incr kinds [kind $master]
  }
  foreach master [lsort [dict keys $masters]] {
    puts [format "  %-18s %4d" $master [dict get $masters $master]]
  }
  foreach {kind count} $plan {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    puts [format "  %-18s %4d of %d" $kind $found $count]
    if {$found != $count} {
      problem "$found spare cells of kind $kind, the plan has $count"
    }
  }

  # islands on rows only and clear of the macros
  set islands {}
  for {set island 0} {1} {incr island} {
    set property [odb::dbStringProperty_find $block spare_island_$island]
    if {$property eq "NULL"} {
      break
    }
    dict set islands $island [$property getValue]
  }
  if {[dict size $islands] == 0} {
    problem "no spare islands recorded"
  }
  dict for {island box} $islands {
    lassign $box x_low y_low x_high y_high
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set macro [$inst getBBox]
      if {$x_low < [$macro xMax] && [$macro xMin] < $x_high && $y_low < [$macro yMax] && [$macro yMin] < $y_high} {
        problem "island $island overlaps [$inst getName]"
      }
    }
    set covered 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $y_low && [$row_box yMax] <= $y_high && [$row_box xMin] <= $x_low && [$row_box xMax] >= $x_high} {
        incr covered [expr {[$row_box yMax] - [$row_box yMin]}]
      }
    }
    if {$covered != $y_high - $y_low} {
      problem "island $island is not wholly on rows"
    }
  }

  # every spare fixed and dont_touch inside its own island
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set island [island_of $name]
    if {$island eq "" || ![dict exists $islands $island]} {
      problem "$name belongs to no recorded island"
      continue
    }
    lassign [dict get $islands $island] x_low y_low x_high y_high
    set box [$inst getBBox]
    if {[$box xMin] < $x_low || [$box yMin] < $y_low || [$box xMax] > $x_high || [$box yMax] > $y_high} {
      problem "$name lies outside island $island"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      problem "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      problem "$name is not dont_touch"
    }
  }

  # connections: every input on a tie of its own island (reset high, the
  # others low), flop clocks on the island's gate, the gate's clock on clk,
  # every other output open
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set island [island_of $name]
    set kind [kind [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      set where "$name/$pin"

      if {[$iterm isOutputSignal]} {
        if {$kind eq "tie" || ($kind eq "clock_gate" && $pin eq "GCLK")} {
          if {$net eq "NULL"} {
            problem "$where drives nothing"
            continue
          }
          if {[llength [$net getBTerms]] > 0} {
            problem "$where reaches a port"
          }
          set loads 0
          foreach load [$net getITerms] {
            if {$load eq $iterm} {
              continue
            }
            set other [[$load getInst] getName]
            if {[island_of $other] ne $island || [kind [[[$load getInst] getMaster] getName]] eq "tie"} {
              problem "$where drives $other/[[$load getMTerm] getName]"
            }
            incr loads
          }
          if {$kind eq "tie" && $loads > $tie_fanout} {
            problem "$where drives $loads pins"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          problem "$where is connected to [$net getName]"
        }
        continue
      }

      if {$net eq "NULL"} {
        problem "$where is floating"
        continue
      }
      set driver [driver_of $net]
      if {$kind eq "clock_gate" && $pin eq "CLK"} {
        if {![on_clock $net]} {
          problem "$where is not on the free-running clk"
        }
        continue
      }
      if {$driver eq ""} {
        problem "$where has no driver on [$net getName]"
        continue
      }
      set source [[$driver getInst] getName]
      set source_master [[[$driver getInst] getMaster] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        set expected sg13g2_slgcp_*
      } elseif {$pin eq "RESET_B"} {
        set expected sg13g2_tiehi
      } else {
        set expected sg13g2_tielo
      }
      if {[island_of $source] ne $island || ![string match $expected $source_master]} {
        problem "$where is driven by $source ($source_master), not by a $expected of island $island"
      }
    }
  }

  set found [expr {$failures - $start}]
  puts [format "check_spares: %s %d spare cells in %d islands of %s, %d problems" \
    [expr {$found ? "FAIL" : "PASS"}] [dict size $cells] [dict size $islands] $path $found]
  return $cells
}

set placed [check_database $placed_path]
set final [check_database $final_path]

# the final spares are those placed, in the same places
set start $failures
dict for {name entry} $placed {
  if {![dict exists $final $name]} {
    problem "$name is missing from $final_path"
  } elseif {[dict get $final $name] ne $entry} {
    problem "$name changed from {$entry} to {[dict get $final $name]}"
  }
}
dict for {name entry} $final {
  if {![dict exists $placed $name]} {
    problem "$name was not placed in $placed_path"
  }
}
set found [expr {$failures - $start}]
puts [format "check_spares: %s %d placed spare cells unchanged in the final database, %d problems" \
  [expr {$found ? "FAIL" : "PASS"}] [dict size $placed] $found]

if {$failures > 0} {
  puts "check_spares: FAIL $failures problems"
  exit 1
}
puts "check_spares: PASS"
