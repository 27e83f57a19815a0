# SPARE ISLANDS
# Islands of tied-off spare cells on a regular grid over every level, so that a change found after the
# masks can be made in metal alone. Each island holds one cell of each kind and its own tie-low cell.
set ISLAND_TIE_CELL TIELOx1_ASAP7_75t_R
set ISLAND_TIE_PIN L

# Kind, master and count of one island, in the sizes that the ECOs take. ASAP7's libraries have no
# 2:1 multiplexer: AO22 with the island's inverter on the select serves, as in the lane's ECO.
set ISLAND_CELLS {
  inv   INVx1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  aoi21 AOI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  mux   AO22x1_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R  1
}
# Rows that one island spans
set ISLAND_ROWS 3

# GRID
# Pitch along x and y and one grid point, in um. The partitions take whole columns and rows of their
# cores. The top's columns fall on the channels between partitions, every fourth one on a channel's
# centre, and its first and last rows on the centres of the bus channel and the north margin.
set ISLAND_GRID {
  kvq_lane {24.48 22.4 14.4 13.36}
  kvq_ctrl {21.024 24.624 12.672 14.472}
  kvq_top  {22.032 51.624 81.216 4.86}
}
# A grid point over a macro or partition moves to the nearest rows that can hold its island. Points
# are taken in the order of how far they moved, and one that lands within this distance (um) of an
# island already placed is dropped.
set ISLAND_MERGE_DISTANCE 11.0

# REACH
# Largest distance (um, centre to centre) from any standard cell to the nearest island cell of each kind
set ISLAND_REACH 20.0
