source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/$::env(ECO_ROUTE_FROM).odb
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# dont_touch bars the database from joining the pins of spares, so it is
# lifted while the nets are made again and set back before saving
set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# The incremental router takes up a net whose pins change while it runs.
# A net made before it started has no guides, and the detailed router then
# leaves it unrouted, so such a net is made again under its own name. A signal
# net of the database that only had a pin taken off and put back kept its old
# guides near its driver, and the detailed router joined the spare gate that
# it gained 380 um away without guides, on Metal3, which broke the antenna rule
# whatever the global router's settings: such a net is made again too.
proc touch_net {net} {
  global block kept_nets
  if {([llength [$net getGuides]] == 0 || [$net getSigType] eq "SIGNAL") && [llength [$net getBTerms]] == 0} {
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set kept [lsearch -exact $kept_nets $net]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {$kept >= 0} {
      lset kept_nets $kept $net
    }
  } else {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nets of the patch are routed with Metal2 and Metal3 closed to the global
# router. A long net of the patch that ends at a single gate broke the
# antenna rule on Metal3 wherever the router ran it there and the gate side
# reached its driver only through a higher layer, and jumpers cannot be
# placed on a routed database. These nets take Metal4 and Metal5 for their
# runs and the lower layers for pin access only. The longest lower-layer guide
# of the patch then fell from 324 um to 130 um. The nets of the reset, scan
# enable and test mode that used spares join go with them. Other nets of the
# database that gained or lost a load are routed after them with the block's
# own settings, so that their timing stays near that of the base layout.
set names [split [string trim [exec cat $reports/$::env(ECO_ROUTE_FROM)_nets.txt]] "\n"]
set static {}
if {[file exists $reports/$::env(ECO_ROUTE_FROM)_static.txt]} {
  foreach name [split [string trim [exec cat $reports/$::env(ECO_ROUTE_FROM)_static.txt]] "\n"] {
    dict set static $name 1
  }
}
set routed 0
foreach phase {new old} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  if {$phase eq "new"} {
    set_global_routing_layer_adjustment Metal2 1.0
    set_global_routing_layer_adjustment Metal3 1.0
  } else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
  }
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set closed [expr {[string match eco2_* $name] || [dict exists $static $name]}]
    if {$net eq "NULL" || [$net isSpecial] || $closed != ($phase eq "new")} {
      continue
    }
    touch_net $net
    incr routed
  }
  global_route -end_incremental -congestion_report_file $reports/$::env(ECO_ROUTE_TO)_congestion_$phase.rpt
}
puts "ECO 2: $routed nets routed again"

detailed_route -output_drc $reports/$::env(ECO_ROUTE_TO)_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna misses must be met by the route itself, since a diode would be a
# new cell and the global router places no jumper on a routed database. Each
# net that misses is routed again with Metal4 made dearer, so that its
# vertical runs move to Metal2 and its lower-layer pieces reach the driver
# sooner, at most twice. A miss that is left fails the stage, after the
# database is saved for study.
set report $reports/$::env(ECO_ROUTE_TO)_antennas.rpt
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  set missing [regexp -all -inline -line {^Net: (\S+)} [exec cat $report]]
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 [expr {0.6 + 0.2 * $round}]
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
  foreach {line name} $missing {
    puts "ECO 2: antenna round $round routes $name again"
    touch_net [$block findNet $name]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/$::env(ECO_ROUTE_TO)_drc.rpt -droute_end_iter 64 -verbose 1
}
set antennas [check_antennas -report_file $report]

foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
save_stage $::env(ECO_ROUTE_TO)
if {$antennas > 0} {
  error "$antennas nets break the antenna rule after routing"
}
