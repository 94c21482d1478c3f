# hand-off views of the final database for one corner, in a session of its
# own: with several corners loaded, the fast view took the slow corner's
# clock-to-output delays and would hide hold misses at the chip level
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set final_dir $::env(FINAL_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
dict set libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
dict set libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]
dict set libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
# capacitance as sign-off scales the nominal extraction at each corner
dict set scales slow 1.12
dict set scales typ 1
dict set scales fast 0.88

foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $final_dir/vsync.odb
set scale [dict get $scales $corner]
set spef $views/vsync_$corner.spef
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $final_dir/vsync.spef > $spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
  error "$final_dir/vsync.spef: no capacitance unit of 1 PF to scale"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the model's arcs start at the block's pins: the inputs' driving cell from
# the constraints would add its own delay to every arc (clock latency too)
set_input_transition 0 [all_inputs]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name vsync_$corner $views/vsync_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/vsync.lef
}
