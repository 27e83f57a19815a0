# LAYOUT SESSION
# The constraints leave scan_en free in the layout flow and hold it by case analysis elsewhere.
set ::env(KVQ_LAYOUT) 1

# LIBRARIES
set PLATFORM_DIR $::env(PLATFORM_DIR)
if {![info exists CORNER]} {
  set CORNER SS
}

read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}

foreach vt {RVT LVT SLVT} {
  foreach {kind release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${CORNER}_nldm_$release
  }
}
# The SRAMs have a single typical view, which every corner reads.
foreach lib $ADDITIONAL_LIBS {
  read_liberty [string map [list %CORNER% [string tolower $CORNER]] $lib]
}

set_thread_count $::env(NUM_CORES)
