set DESIGN_NAME $::env(DESIGN_NAME)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

# LAYOUT
set PLATFORM_DIR $::env(PLATFORM_DIR)
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells and rails are left out: at this size they hide the floorplan and triple the file.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE_PNG)
