# instances of the start database, a name and master a line
read_db $::env(LPM_DB)
set channel [open $::env(LPM_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
