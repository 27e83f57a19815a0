# METAL-ONLY CHANGE: DATABASE
# The database of the third revision, read from its final DEF (the edited DEF with the changed nets'
# routing spliced in by scripts/metal_def.py). The libraries are read ahead of the layer resistances, as
# in the layout flow's sessions, so that the database carries them in the same units as the ECO
# revision's; without them the values are stored a million times too small.
set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]
read_def $RESULTS_DIR/final.def
source $PLATFORM_DIR/setRC.tcl
write_db $RESULTS_DIR/final.odb
