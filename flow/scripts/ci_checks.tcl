source flow/scripts/load.tcl
load_stage $::env(STAGE_DB)
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

proc verdict {name problems detail} {
  global failures
  if {$problems > 0} {
    incr failures
    puts "CHECK FAIL $name: $detail"
  } else {
    puts "CHECK PASS $name: $detail"
  }
}

# unconstrained endpoints. Scan inputs of the flops stay unconnected until
# the chains are stitched, so they have no path and are counted apart.
set report [file join $pnr_dir ci_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set unstitched 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr unstitched
  } else {
    incr unconstrained
    puts "  unconstrained $name"
  }
}
close $stream
verdict unconstrained_endpoints $unconstrained "$unconstrained unconstrained, $unstitched unconnected scan pins left for stitching"

# macros: placed and fixed, inside the core, on the manufacturing grid,
# without overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr problems
    puts "  $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr problems
    puts "  $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    incr problems
    puts "  $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr problems
      puts "  [$first getName] overlaps [$second getName]"
    }
  }
}
verdict macro_placement $problems "[llength $macros] macros"

# supplies: every supply pin on a supply net, and each grid connected
set problems 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr problems
      if {$problems <= 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    incr problems
    puts "  $net: $message"
  }
}
verdict supplies $problems "supply pins and grid of VDD and VSS"

if {$failures > 0} {
  error "$failures ci checks failed"
}
