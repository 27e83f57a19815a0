VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10 BY 2 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 10 BY 2 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10 BY 4 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO fakeram_test
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram_test

MACRO part_test
  CLASS BLOCK ;
  SIZE 40 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END part_test

END LIBRARY
