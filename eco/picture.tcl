# cells that ECO 1 added, from its final database, and the cells that it
# swept, from the start database, one per line with their boxes in um
set output [open $::env(ECO_PICTURE_DATA) w]
set start {}
foreach line [split [string trim [exec cat $::env(ECO_CELLS)]] "\n"] {
  dict set start [lindex [split $line] 0] 1
}

read_db $::env(ECO_FINAL_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  if {[dict exists $start $name]} {
    dict set kept $name 1
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[string match *lgcp* $master] || [string match eco1_clock_* $name] ? "clock" : ([regexp {dfr|dllr} $master] ? "flop" : "logic")}]
  puts $output [join [list added $kind [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]] "\t"]
}

set database [odb::dbDatabase_create]
odb::read_db $database $::env(ECO_START)
foreach inst [[[$database getChip] getBlock] getInsts] {
  if {[dict exists $start [$inst getName]] && ![dict exists $kept [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $output [join [list removed logic [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
      [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]] "\t"]
  }
}
close $output
