read_db $::env(CELL_DUMP_DB)
set out [open $::env(CELL_DUMP_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
