# Instances of one saved database for scripts/cell_account.py: name, master, the master's LEF class,
# whether the master is sequential, and the signal type of the net on the first connected output.
# The last line gives the count, so that a dump cut short is seen as such.
read_db $::env(CELL_ACCOUNT_DB)
set out [open $::env(CELL_ACCOUNT_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set net_type -
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net_type [[$iterm getNet] getSigType]
      break
    }
  }
  puts $out [join [list [$inst getName] [$master getName] [$master getType] [expr {[$master isSequential] ? 1 : 0}] $net_type] \t]
  incr count
}
puts $out "end\t$count"
close $out
