source flow/scripts/load.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
read_verilog $::env(NETLIST)
link_design vsync
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# netlist clean-up
eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
# abc inserts about one buffer per gate on this kit, and repair_design
# buffers again after placement, so all of them go now
remove_buffers

# outline, derived in the specification under "Size and floorplan"
set site_width 0.48
set row_height 3.78
set core_rows 163
set core_sites 5135
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_sites * $site_width}]
set core_uy [expr {$core_ly + $core_rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# the platform's tracks miss the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# sram strip along the north edge, pins facing the logic below
set block [ord::get_db_block]
set macro_gap [expr {20 * $site_width}]
set halo_x $macro_gap
set halo_y [expr {2 * $row_height}]
set strip_x $core_lx
foreach name {u_map0 u_map1 u_qbuf0 u_qbuf1} {
  set inst [$block findInst $name.u_macro]
  if {$inst eq "NULL"} {
    error "macro $name.u_macro not found"
  }
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$core_uy - $height}]
  place_macro -macro_name [$inst getName] -location [list $strip_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set strip_x [expr {$strip_x + $width + $macro_gap}]
}
set strip_ux [expr {$strip_x - $macro_gap}]
set strip_ly [expr {$core_uy - $height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins: fft input below the maps, corrected output east of the strip,
# everything else on the west edge below the strip
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
set map_ux [expr {$core_lx + 2 * $width + $macro_gap}]
set fft_pins [get_ports {s_axis_fft_*}]
set corr_pins [get_ports {m_axis_corr_*}]
set west_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact [list {*}$fft_pins {*}$corr_pins] $port] < 0} {
    lappend west_pins $port
  }
}
set_io_pin_constraint -pin_names $fft_pins -region bottom:$core_lx-$map_ux
set_io_pin_constraint -pin_names $corr_pins -region top:[expr {$strip_ux + $halo_x}]-[expr {$die_ux - $margin_x}]
set_io_pin_constraint -pin_names $west_pins -region left:$core_ly-[expr {$strip_ly - $halo_y}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# scan flops replace plain ones before the grid, because scan_replace
# crashes on this kit once the grid is built
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

report_design_area
save_stage floorplan
