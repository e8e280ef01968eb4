VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efpga_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 6000 ) ;
COMPONENTS 3 ;
    - u_logic NAND2xp5_ASAP7_75t_L + PLACED ( 4500 3000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5000 1000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
END DESIGN
