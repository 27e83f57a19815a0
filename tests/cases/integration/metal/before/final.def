VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvq_ctrl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 7 ;
    - spare_0 INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - spare_island_0_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - spare_island_0_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 10324 20000 ) N ;
    - spare_island_0_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 20270 ) FS ;
    - spare_island_0_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 10800 20000 ) N ;
    - u_core_regs.irq_enable$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - u_core_regs.core_irq$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_tie_lo ( spare_0 A ) + USE SIGNAL ;
    - spare_island_0_0_tie_lo ( spare_island_0_0_tie L ) ( spare_island_0_0_inv_0 A ) ( spare_island_0_0_nand2_0 A )
      ( spare_island_0_0_nand2_0 B ) ( spare_island_0_0_flop_0 CLK ) ( spare_island_0_0_flop_0 D )
      ( spare_island_0_0_flop_0 SE ) ( spare_island_0_0_flop_0 SI ) + USE SIGNAL ;
    - clk ( u_core_regs.irq_enable$_DFF_P_ CLK ) ( u_core_regs.core_irq$_DFF_P_ CLK ) + USE CLOCK ;
    - enable_low ( u_core_regs.irq_enable$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
