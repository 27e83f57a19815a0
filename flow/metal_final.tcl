# METAL-ONLY CHANGE: DATABASE
# The database of the third revision, read from its final DEF (the edited DEF with the changed nets'
# routing spliced in by scripts/metal_def.py).
set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/final.def
# Layer resistances as the layout flow's databases carry them, for the extraction
source $PLATFORM_DIR/setRC.tcl
write_db $RESULTS_DIR/final.odb
