# LAYOUT SESSION
# The constraints leave scan_en free in the layout flow and hold it by case analysis elsewhere.
set ::env(KVQ_LAYOUT) 1

# LIBRARIES OF THE SETUP AND HOLD CORNERS
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
define_corners {*}[string tolower $TIMING_CORNERS]
foreach corner $TIMING_CORNERS {
  set scene [string tolower $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {kind release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $scene $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
    }
  }
  foreach lib $ADDITIONAL_LIBS {
    read_liberty -corner $scene [string map [list %CORNER% $scene] $lib]
  }
}
set_thread_count $::env(NUM_CORES)
set setup_scene [string tolower $SETUP_CORNER]
set hold_scene [string tolower $HOLD_CORNER]

# HOLD REPAIR
# Hold repair may take the kit's delay cells, which the rule against the weak *xp* sizes bars from
# every other step. One delay cell stands for two or three buffers on a short input path.
proc repair_hold {margin} {
  unset_dont_use $::HOLD_DELAY_CELLS
  repair_timing -hold -hold_margin $margin
  set_dont_use $::HOLD_DELAY_CELLS
}
