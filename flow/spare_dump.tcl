# Signal pins of every spare cell of one saved database, for scripts/cell_account.py: cell, master, pin,
# direction, net ("-" if none), whether a tie cell drives the net, and the net's loads besides the pin.
# The last line gives the count, so that a dump cut short is seen as such.
read_db $::env(CELL_ACCOUNT_DB)
set out [open $::env(CELL_ACCOUNT_FILE) w]
set tie_types {CORE_TIEHIGH CORE_TIELOW}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set direction [string tolower [$iterm getIoType]]
    set net [$iterm getNet]
    set net_name -
    set tied 0
    set loads 0
    if {$net ne "NULL"} {
      set net_name [$net getName]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getName] eq $name && [[$other getMTerm] getName] eq $pin} {
          continue
        }
        if {[$other isOutputSignal] && [[$other_inst getMaster] getType] in $tie_types} {
          set tied 1
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          incr loads
        }
      }
    }
    puts $out [join [list $name [[$inst getMaster] getName] $pin $direction $net_name $tied $loads] \t]
    incr count
  }
}
puts $out "end\t$count"
close $out
