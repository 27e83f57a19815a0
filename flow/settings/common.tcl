# TARGETS
set SLVT_MAX_SHARE 28.0
set CHANNEL_MAX_WIDTH 12.0

# ROWS AND TAPS
set PLACE_SITE asap7sc7p5t
set CORE_MARGIN 2.16
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# PLACEMENT
set PLACE_DENSITY 0.62
set SYNC_FIRST_STAGE {*stage1*}

# TIMING CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so the later stages load both.
set TIMING_CORNERS {SS FF}
set SETUP_CORNER SS
set HOLD_CORNER FF

# PORT BUFFERS
set PORT_BUFFER BUFx4_ASAP7_75t_R

# CLOCK TREE
# M5 clock wires and a BUFx12 tree, which keeps the insertion delay near 300 ps.
set CLOCK_WIRE_LAYER M5
set CLOCK_MIN_LAYER M4
set CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L
set CTS_BUFFERS {BUFx12_ASAP7_75t_L}
set CTS_MAX_SKEW 30
# SRAM clock pins hang on the register tree this far ahead of the register leaves at the hold
# corner, which covers the SRAMs' 50 ps input hold without delay buffers.
set SRAM_CLOCK_PIN clk
set SRAM_CLOCK_BUFFER BUFx4_ASAP7_75t_L
set SRAM_CLOCK_LEAD 50
set PARTITION_MASTERS {}
set SETUP_MARGIN 10
# Flat timing at the top reads hold inside a block up to 6 ps worse than the block alone.
set HOLD_MARGIN 10
# Hold kept on the extracted routed layout, below which the repair stage adds delay cells
set ROUTED_HOLD_MARGIN 5
# Chains stitched again by clock branch once the tree stands (flow/scan_reorder.tcl). In the
# partitions that stretched the chain wire 2.5 times and slowed the clock-to-output arcs of their
# views by up to 100 ps where a long scan link loaded an output register, so they keep the chains
# of placement.
set SCAN_REORDER 0
# Input bus registers named by a level's EARLY_REGISTERS take a leaf ahead of the mean
# (flow/cts.tcl, EARLY LEAVES)
set EARLY_CLOCK clk
set EARLY_LEAD 30
set EARLY_LEAD_LIMIT 38
set EARLY_BUFFER BUFx12_ASAP7_75t_L
# The kit's delay cells, free for hold repair only
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# Setup miss at global route, in ps, beyond which detailed routing does not start
set ROUTE_SETUP_LIMIT 20
set ROUTE_CALLS 3
# Slew, capacitance and fanout repair on the extracted routed layout, with an ECO route
set ELECTRICAL_REPAIR 0
# Sign-off times each corner alone and picks the reference register of the port budgets again.
# Its pick clocked up to 10 ps earlier than this flow's, and extraction took another 6 to 9 ps
# of hold from the input paths, so those are repaired with 20 ps more in hand.
set PORT_HOLD_MARGIN 20
# THRESHOLD POLICY
# Synthesis maps to RVT and LVT. The repairs of these stages may also take SLVT, and SLVT cells
# whose outputs keep SLVT_RECOVERY_SLACK ps of setup slack go back to LVT on the routed layout.
set SLVT_STAGES {route repair}
set SLVT_RECOVERY_SLACK 30
set FILL_CELLS {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SPARE ISLANDS
source [file join [file dirname [info script]] islands.tcl]
