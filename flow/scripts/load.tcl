set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pnr_dir $::env(PNR_DIR)

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib

proc load_stage {database} {
  global platform_dir dont_use_cells
  read_db $database
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
}
