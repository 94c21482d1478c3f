set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib
read_db $::env(PICTURE_DB)
read_sdc constraints/func.sdc
source scripts/cell_groups.tcl

set microns [expr {double([$block getDbUnitsPerMicron])}]

proc box {object} {
  global microns
  set bounds [$object getBBox]
  return [format "%.2f\t%.2f\t%.2f\t%.2f" [expr {[$bounds xMin] / $microns}] [expr {[$bounds yMin] / $microns}] \
    [expr {[$bounds xMax] / $microns}] [expr {[$bounds yMax] / $microns}]]
}

proc centre {object} {
  global microns
  set bounds [$object getBBox]
  return [format "%.2f\t%.2f" [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $microns}] \
    [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $microns}]]
}

# a clock cell's driver is another clock cell or the clock port
proc source_point {driver root} {
  global block
  if {$driver ne "NULL"} {
    return [centre $driver]
  }
  return [centre [lindex [[$block findBTerm $root] getBPins] 0]]
}

proc level {gate} {
  global unit_gates
  if {$gate eq "NULL"} {
    return root
  }
  if {[dict exists $unit_gates $gate]} {
    return unit
  }
  return fine
}

set data [open $::env(PICTURE_DATA) w]
puts $data "design\t$::env(PICTURE_DB)"
puts $data "die\t[box $block]"
foreach inst $srams {
  puts $data "sram\t[unit_of_name $cell_name($inst)]\t[box $inst]"
}
dict for {inst unit} $unit_of {
  puts $data "cell\t$unit\t[box $inst]"
}
dict for {inst entry} $clock_cells {
  lassign $entry kind root gate driver
  if {$kind eq "clock gate"} {
    set role [expr {[dict exists $unit_gates $inst] ? "unit" : "fine"}]
    set parent [expr {$gate eq "NULL" ? [list NULL $root] : [list $gate $root]}]
    puts $data "gate\t$role\t$cell_name($inst)\t[box $inst]\t[source_point {*}$parent]"
  } else {
    puts $data "clock\t$kind\t[level $gate]\t[box $inst]\t[source_point $driver $root]"
  }
}
foreach root [lsort -unique [lmap entry [dict values $clock_cells] {lindex $entry 1}]] {
  puts $data "port\t$root\t[source_point NULL $root]"
}
close $data
puts "pictures: [dict size $unit_of] cells, [dict size $clock_cells] clock cells, [llength $srams] SRAMs"
