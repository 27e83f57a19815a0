set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] geometry.tcl]

read_db $RESULTS_DIR/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "$DESIGN_NAME has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# FLOP SWAP
# SDFH has the same QN function as DFFHQN. The new cell takes the old one's name, so that the
# netlist keeps its register names. Asynchronous flops have no scan twin and stay as they are.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

puts "Scan swap: $swapped flops to SDFH"
dict for {master count} $kept {
  puts "Scan swap: $count $master not swapped"
}

# CHECKPOINT
write_db $RESULTS_DIR/scan.odb
write_def $RESULTS_DIR/scan.def
report_floorplan $RESULTS_DIR/reports/scan.rpt $MACRO_PLACE_HALO
