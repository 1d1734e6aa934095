VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ortler_nbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3126000 1954000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -136300 ) ( 1100 136300 )
        + LAYER TopMetal1 ( -1100 -431140 ) ( 1100 -184590 )
        + FIXED ( 733520 453600 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1956000 500 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 991620 ) N ;
END PINS
END DESIGN
