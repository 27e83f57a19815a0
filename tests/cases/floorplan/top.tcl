# FLOORPLAN
set PARTITION_ORDER {part_test}
set CHANNEL_MAX_WIDTH 12.0
set CORE_MARGIN 1.0
set MACRO_PLACE_HALO 1.0
set SLVT_MAX_SHARE 28.0

# PINS
set PIN_SIDES {
  left   {a_*}
  right  {b_*}
  bottom {rst_n scan_en scan_in* scan_out*}
}
set CLOCK_PINS {clk}

# SCAN
set SCAN_CHAINS {clk {0}}
