source flow/scripts/load.tcl
source flow/scripts/extracted.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/route.odb
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Repair on extracted parasitics of the routed design. The estimates of the
# earlier stages left hold misses at scan inputs and SRAM address pins, and
# SRAM pins over their capacitance and slew limits, that only extraction
# shows (run record 09). Extraction takes the kit's rules, as for sign-off,
# in a session of its own, and the timer reads them back from the SPEF,
# scaled for each corner.
proc extract {database name} {
  global pnr_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $pnr_dir/$name.spef
  exec openroad -no_init -threads 4 -exit flow/scripts/extract.tcl > $pnr_dir/$name.extract.log 2>@1
  read_extracted $pnr_dir/$name.spef
}

proc report_stage {name} {
  global reports
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/${name}_setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/${name}_hold_fast.rpt
}

# what a net connects, and where its cells stand, to find the nets that the
# repair touched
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
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Placement estimates first, then the extraction over them: the repair
# estimates the nets that it changes or adds, and times the others as
# extracted. Without the estimates, new nets had no wire at all, and a new
# fanout buffer (sg13g2_buf_1 into 111 fF) cost 0.3 ns of setup.
estimate_parasitics -placement
extract $pnr_dir/route.odb eco_before
puts "ECO: before repair"
report_stage eco_before

set before [net_signatures]
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# the scan enable is left free, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
repair_timing -setup -setup_margin 0.02 -match_cell_footprint -sequence unbuffer,sizeup,swap
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
# The slew repair below then took the global routes for a net and stopped
# when they reached only one of its two loads (RSZ-0074, as in run record 13),
# so the estimates and the extraction are set again as at the start.
estimate_parasitics -placement
read_extracted $pnr_dir/eco_before.spef
# hold buffers in front of the SRAM inputs can break their slew limit
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
# and the new buffers are sized for setup
repair_timing -setup -setup_margin 0.02 -match_cell_footprint -sequence unbuffer,sizeup,swap
set_case_analysis 0 [get_ports scan_en]

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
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

# the wires of every net whose pins changed or moved are routed again
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $old_masters]}]
puts "ECO: $new_cells cells added, [expr {[dict size $old_masters] - [llength $locked]}] resized or not movable, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# rerouted long nets can break antenna rules again
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
save_stage eco

# timing after the repair, on extraction again
extract $pnr_dir/eco.odb eco_after
puts "ECO: after repair"
report_design_area
report_stage eco_after
