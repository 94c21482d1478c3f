source flow/scripts/load.tcl
load_stage $pnr_dir/global_place.odb
set reports $pnr_dir/reports
file mkdir $reports

# port buffers and electrical repair, with the test pins free because nets
# under case analysis are left unbuffered, and test_mode drives every clock gate
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement
# margins, because the SRAM pins' 64 fF and 0.6 ns limits were broken on the
# extracted routes by nets that met them here (run record 09)
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -match_cell_footprint

# repair_timing strings rebuffer cells into long chains on side paths and then
# fails on them, so every buffer that it chained is removed and the paths are
# repaired again by sizing and cloning alone
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
}
set chained [lsort -unique $chained]
puts "removing [llength $chained] chained rebuffer cells"
# remove_buffers without names strips every buffer in the design
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -match_cell_footprint -sequence unbuffer,sizeup,swap,clone,split

detailed_placement
check_placement
# buffers added here need their supplies
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
  -format end > $reports/place_endpoints_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold_fast.rpt
save_stage place
