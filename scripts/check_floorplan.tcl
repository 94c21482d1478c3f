set database [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/flow/pnr/place.odb"}]
read_db $database

set block [ord::get_db_block]
set failures 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc verdict {name problems detail} {
  global failures
  if {$problems > 0} {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

# targets
set utilisation_range {0.50 0.60}
set aspect_ratio 4.0
set macro_order {u_map0 u_map1 u_qbuf0 u_qbuf1}
set keepout_x 9.6
set keepout_y 7.56
set top_signal_layer 5
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set edge_tolerance 1.0

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]

# outline and utilisation, scan flops and macros included
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect_ratio) > 0.02}] [format "core %.2f x %.2f um, %.3f:1" $width $height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilisation [expr {($cell_area + $macro_area) / ($width * $height)}]
lassign $utilisation_range low high
verdict utilisation [expr {$utilisation < $low || $utilisation > $high}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilisation}] $cell_area $macro_area]

# sram strip: order, orientation and edges
set problems 0
set expected_x $core_lx
foreach name $macro_order {
  if {![dict exists $macros $name]} {
    incr problems
    puts "  $name missing"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    incr problems
    puts "  $name has orientation [$inst getOrient]"
  }
  if {abs([um [$box yMax]] - $core_uy) > 0.01} {
    incr problems
    puts "  $name is not on the north edge of the core"
  }
  if {[um [$box xMin]] < $expected_x - 0.01} {
    incr problems
    puts "  $name is out of order"
  }
  if {$name eq "u_map0" && abs([um [$box xMin]] - $core_lx) > 0.01} {
    incr problems
    puts "  u_map0 is not at the west end"
  }
  set expected_x [um [$box xMax]]
}
set strip_ux $expected_x
set strip_ly [expr {$core_uy - [um [[[dict get $macros u_map0] getMaster] getHeight]]}]
set map_ux [um [[[dict get $macros u_map1] getBBox] xMax]]
verdict sram_strip $problems "[dict size $macros] macros, strip ends at [format %.2f $strip_ux] um"

# keep-outs around the macros
set problems 0
foreach inst $cells {
  set box [$inst getBBox]
  dict for {name macro} $macros {
    set mbox [$macro getBBox]
    if {[um [$box xMax]] > [um [$mbox xMin]] - $keepout_x + 0.01 && [um [$box xMin]] < [um [$mbox xMax]] + $keepout_x - 0.01 &&
        [um [$box yMax]] > [um [$mbox yMin]] - $keepout_y + 0.01 && [um [$box yMin]] < [um [$mbox yMax]] + $keepout_y - 0.01} {
      incr problems
      if {$problems <= 10} {
        puts "  [$inst getName] inside the keep-out of $name"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name macro} $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax] && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} {
      incr problems
      if {$problems <= 10} {
        puts "  row [$row getName] runs under $name"
      }
    }
  }
}
verdict keepouts $problems [format "%.2f um beside and %.2f um below every macro" $keepout_x $keepout_y]

# pins by side
set problems 0
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr problems
    puts "  $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y <= [um [$die yMin]] + $edge_tolerance} {
    set side south
  } elseif {$y >= [um [$die yMax]] - $edge_tolerance} {
    set side north
  } elseif {$x <= [um [$die xMin]] + $edge_tolerance} {
    set side west
  } else {
    set side east
  }
  dict incr sides $side
  if {[string match s_axis_fft_* $name]} {
    set good [expr {$side eq "south" && $x >= $core_lx && $x <= $map_ux}]
  } elseif {[string match m_axis_corr_* $name]} {
    set good [expr {$side eq "north" && $x >= $strip_ux}]
  } else {
    set good [expr {$side eq "west" && $y <= $strip_ly}]
  }
  if {!$good} {
    incr problems
    puts [format "  %s on the %s edge at (%.2f, %.2f)" $name $side $x $y]
  }
  if {$layer ni $pin_layers} {
    incr problems
    puts "  $name is on $layer"
  }
}
verdict pin_sides $problems [join [lmap {side count} $sides {format "%s %d" $side $count}] ", "]

# scan flops and clock gates
set flops 0
set plain 0
set gates 0
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_slgcp_* $name]} {
    incr gates
  }
  if {![regexp {^sg13g2_s?df} $name]} {
    continue
  }
  incr flops
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} {
    incr plain
    if {$plain <= 10} {
      puts "  [$inst getName] ($name) has no scan input"
    }
  }
}
verdict scan_flops [expr {$plain > 0 || $flops == 0}] "$flops flops, $plain without scan, $gates clock gates"

# routing layers: signals up to Metal5, supplies on TopMetal1 at most
set problems 0
set top [[ord::get_db_tech] findRoutingLayer $top_signal_layer]
if {[$block getMaxRoutingLayer] > $top_signal_layer} {
  incr problems
  puts "  signal routing allowed up to layer [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {[$wire isVia]} {
          continue
        }
        if {[$layer getName] eq "TopMetal2"} {
          incr problems
          puts "  [$net getName] has a TopMetal2 shape"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} {
      incr problems
      puts "  [$net getName] is routed above [$top getName]"
      break
    }
  }
}
verdict routing_layers $problems "signals up to [$top getName], TopMetal2 free"

if {$failures > 0} {
  puts "check_floorplan: $failures of 7 checks failed on $database"
  exit 1
}
puts "check_floorplan: all 7 checks passed on $database"
