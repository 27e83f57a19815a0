# FLOORPLAN
set CORE_UTILIZATION 40
set UTILIZATION_TOLERANCE 2.0
set CORE_MARGIN 1.0
set MACRO_PLACE_HALO 1.0
set SLVT_MAX_SHARE 28.0

# RESERVED M6 BANDS
set RESERVE_M6_BANDS 1
set M6_BAND_SHARE [expr {1.0 / 3}]
set M6_BAND_MAX_WIDTH 4.0

# PINS
set PIN_SIDES {
  left   {a_* hclk}
  right  {b_*}
  bottom {rst_n scan_en scan_in* scan_out*}
}
set CLOCK_PINS {clk}

# SCAN
set SCAN_CHAINS {clk {0} hclk {1}}
set SYNC_FIRST_STAGE {*stage1*}
