# every instance of the start database and its master
read_db $::env(ECO_START)
set listing [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
