# insertion delay of each clock at one corner, loaded as flow/scripts/views.tcl
# loads it: that corner's libraries alone and the scaled extraction
set corner $::env(CLOCK_ARRIVAL_CORNER)
set final_dir $::env(FINAL_DIR)
set work $::env(CLOCK_ARRIVAL_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

dict set libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
dict set libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]
dict set libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $final_dir/vsync.odb

dict set scales slow 1.12
dict set scales typ 1
dict set scales fast 0.88
set scale [dict get $scales $corner]
set spef $work/vsync_$corner.spef
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $final_dir/vsync.spef > $spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
  error "$final_dir/vsync.spef: no capacitance unit of 1 PF to scale"
}
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# mean with the constraints' driving cell in the path
foreach clock {clk cfg_clk} {
  dict set with_driver $clock [mean_clock_arrival $clock]
}

# The views replace the driving cell by its transition, so the table does too.
# Earliest and latest are single registers, each midway between its early and
# late arrival.
set all_edges [sta::parse_rise_fall_flags {}]
set all_sides [sta::parse_min_max_all_flags {}]
foreach clock {clk cfg_clk} {
  set port [get_ports $clock]
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $all_edges $all_sides
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}

foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "$clock: no register arrivals"
  }
  set times {}
  dict for {pin corners} $pins {
    lappend times [lindex [dict values $corners] 0]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  puts [format "clock_arrival: %s %s registers %d mean %.4f earliest %.4f latest %.4f spread %.4f with_driver %.4f" \
    $clock $corner [llength $times] [expr {$mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
    [expr {($latest - $earliest) * 1e9}] [dict get $with_driver $clock]]
}
