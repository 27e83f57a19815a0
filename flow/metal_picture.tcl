# PICTURE OF THE METAL-ONLY CHANGE
# The islands that the change took from and the core registers around them, with the held layers from V4
# up, M1, V1 and fill left out. The area is the spare cells that the change took, with a margin.
set DESIGN_NAME $::env(DESIGN_NAME)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
set PLATFORM_DIR $::env(PLATFORM_DIR)
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set nets {}
set in [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $in]] \n] {
  lappend nets [[ord::get_db_block] findNet $name]
}
close $in
set xs {}
set ys {}
foreach net $nets {
  if {[string match spare*tie_lo [$net getName]]} { continue }
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} { continue }
    set b [[$iterm getInst] getBBox]
    lappend xs [$b xMin] [$b xMax]
    lappend ys [$b yMin] [$b yMax]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {6 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} -display_option {Layers/V1 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} $::env(PICTURE_PNG)
