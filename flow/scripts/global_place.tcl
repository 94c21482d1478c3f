source flow/scripts/load.tcl
load_stage $pnr_dir/spares.odb

# routing resources as the placer sees them, with Metal2 and Metal3 kept
# back for pin access under the dense rows
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_placement -density 0.65 -timing_driven -routability_driven

# Each SRAM output is captured by a register placed at the SRAM's pins
# (specification, "Pipeline"). The placer left such registers up to 240 um
# away, and the routed nets then broke the output pins' 64 fF limit (run
# record 09), so each one moves to the row just below the SRAM's keep-out,
# under its pin.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach name {u_map0 u_map1 u_qbuf0 u_qbuf1} {
  set macro [$block findInst $name.u_macro]
  set below [expr {[[$macro getBBox] yMin] - 3 * $row_height}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro} {
        continue
      }
      if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
        error "$name/[[$iterm getMTerm] getName] drives [$inst getName], which is no register's data pin"
      }
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $below
      incr moved
    }
  }
}
# bits 31:28 of the map SRAMs are not read
puts "moved $moved SRAM output registers to their pins"
if {$moved != 2 * 28 + 2 * 32} {
  error "expected 120 SRAM output registers, found $moved"
}

# clock gates at the centre of what they clock: a fine gate (one that
# clocks registers or an SRAM) at the mean position of its sinks, so that its
# gated branch is as short as the group allows, then each unit gate at the
# mean position of the gates below it. The tree ahead of a gate then ends
# where its branch starts. Spare gates stay in their islands.
proc sink_centre {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clocks_gates {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq [$gate getMaster]} {
      return 1
    }
  }
  return 0
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set fine_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[clocks_gates $inst]} {
    lappend unit_gates $inst
  } else {
    lappend fine_gates $inst
  }
}
foreach gate [concat $fine_gates $unit_gates] {
  lassign [sink_centre $gate] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
}
puts "placed [llength $fine_gates] fine and [llength $unit_gates] unit clock gates at their sinks' centre"

# legalised here, so that the checks on this stage see every cell on a row
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
# buffers added here need their supplies
global_connect
save_stage global_place
