set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set VIEWS_DIR $::env(VIEWS_DIR)
set CORNER $::env(CORNER)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

# LIBRARIES
# One corner a session, with the partitions' views of that corner: with several corners loaded the
# fast view takes the slow clock-to-output delays.
source [file join [file dirname [info script]] platform.tcl]
# The model serves the chip's functional timing, where scan_en is held at 0 as in sign-off, not
# left free as in the layout sessions.
unset -nocomplain ::env(KVQ_LAYOUT)

# LAYOUT AND PARASITICS
read_db $RESULTS_DIR/final.odb
set ::clock_tree_built 1

# The model is written without input drivers. A driving cell on the clock port would be counted
# into every arc of the model, which makes hold at the chip look better than it is.
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set view_sdc [file join $VIEWS_DIR logs $DESIGN_NAME.[string tolower $CORNER].sdc]
set out [open $view_sdc w]
puts -nonewline $out $constraints
close $out
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# TIMING VIEW
set corner [string tolower $CORNER]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${DESIGN_NAME}_$corner $VIEWS_DIR/${DESIGN_NAME}_$corner.lib

# CLOCK LATENCY
# Mean register arrival of each clock behind its pin, in ps, for balancing the macro's clock pins
# at the chip.
set out [open $VIEWS_DIR/${DESIGN_NAME}_$corner.latency w]
foreach clock [all_clocks] {
  puts $out [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $out

# LAYOUT VIEW
# Every layer up to M7 is closed over the die, so the chip routes over the macro on M8 and M9 only.
if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $VIEWS_DIR/$DESIGN_NAME.lef
}
