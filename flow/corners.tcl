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
#
# The input buffers of the ports named by HOLD_KEPT_PORTS stay as they are: a delay cell in place of
# such a buffer delays every load of the port, the setup-critical ones too, where a hold buffer
# ahead of the short paths' loads delays those alone.
proc repair_hold {margin} {
  unset_dont_use $::HOLD_DELAY_CELLS
  set kept {}
  if {[info exists ::HOLD_KEPT_PORTS]} {
    foreach port [get_ports $::HOLD_KEPT_PORTS] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend kept [get_cells -of_objects $pin]
      }
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
  set_dont_use $::HOLD_DELAY_CELLS
}
