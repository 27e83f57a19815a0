# Island settings of the spare check's cases, for the level "test"
set ISLAND_TIE_CELL TIELOx1_ASAP7_75t_R
set ISLAND_TIE_PIN L
set ISLAND_CELLS {
  inv   INVx1_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R  1
}
set ISLAND_ROWS 3
set ISLAND_GRID {test {30.0 20.0 15.0 10.0}}
set ISLAND_MERGE_DISTANCE 10.0
set ISLAND_REACH 20.0
