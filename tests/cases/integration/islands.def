VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77760 250560 ) ;
COMPONENTS 7 ;
    - spare_island_1_0_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 40000 20000 ) N ;
    - spare_island_1_0_inv_0 INVx1_ASAP7_75t_R
      + PLACED ( 40324 20000 ) N ;
    - spare_island_0_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - spare_island_0_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10324 20000 ) N ;
    - spare_island_0_0_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20270 ) FS ;
    - spare_island_0_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_stage.word_valid$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
