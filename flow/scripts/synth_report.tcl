source flow/scripts/load.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
read_verilog $::env(NETLIST)
link_design vsync

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# counts as the size check takes them, buffers and ties aside
set counts [dict create total 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set areas [dict create logic 0.0 buffers 0.0 macros 0.0 scan 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
  if {[string match sg13g2_slgcp_* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q drive]} {
    dict incr counts flops
    set scan_area [master_area sg13g2_sdfrbp${q}_$drive]
    dict set areas scan [expr {[dict get $areas scan] + $scan_area - $area}]
  } elseif {[regexp {^sg13g2_.*df} $name]} {
    dict incr counts flops
  }
  dict set areas logic [expr {[dict get $areas logic] + $area}]
}
set logic_cells [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]

# spare cells, with one tie cell for every 8 tied inputs
source flow/scripts/spare_cells.tcl
set spare_area [expr {$spare_islands * ([master_area $spare_flop_master] * $spare_flops_per_island + [master_area $spare_gate_master])}]
set spare_inputs [expr {$spare_islands * $spare_flops_per_island * 4 + $spare_islands * 2}]
foreach {name count} [concat $spare_logic_cells $spare_buffer_cells] {
  set master [[ord::get_db] findMaster $name]
  set spare_area [expr {$spare_area + $spare_islands * $count * [master_area $name]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr spare_inputs [expr {$spare_islands * $count}]
    }
  }
}
set spare_ties [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set spare_area [expr {$spare_area + $spare_ties * [master_area sg13g2_tielo]}]
dict set areas spares $spare_area

# outline at 53% with scan flops, spare cells and sram, 4:1, whole rows and sites
set utilisation 0.53
set site_width 0.48
set row_height 3.78
set need [expr {([dict get $areas logic] + [dict get $areas scan] + [dict get $areas spares] + [dict get $areas macros]) / $utilisation}]
set core_rows [expr {int(ceil(sqrt($need / 4.0) / $row_height))}]
set core_sites [expr {int(ceil(4.0 * $core_rows * $row_height / $site_width))}]

set report [open $::env(SYNTH_REPORT) w]
foreach {key value} [list \
    num_tx $::env(NUM_TX) \
    synth_cells [dict get $counts total] \
    logic_cells $logic_cells \
    buffers [dict get $counts buffers] \
    ties [dict get $counts ties] \
    flops [dict get $counts flops] \
    clock_gates [dict get $counts clock_gates] \
    macros [dict get $counts macros] \
    logic_area_um2 [format %.0f [dict get $areas logic]] \
    buffer_area_um2 [format %.0f [dict get $areas buffers]] \
    scan_area_um2 [format %.0f [dict get $areas scan]] \
    spare_area_um2 [format %.0f [dict get $areas spares]] \
    macro_area_um2 [format %.0f [dict get $areas macros]] \
    core_rows $core_rows \
    core_sites $core_sites \
    core_um [format "%.2fx%.2f" [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}]]] {
  puts $report "$key $value"
  puts "$key $value"
}
close $report
