VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efpga_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
    - clkbuf_0 BUFx4f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_icg ICGx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 16000 6480 ) N ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 14000 6480 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 19000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10800 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10800 9000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10800 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_0 ( clkbuf_0 Y ) ( u_icg CLK ) ( flop_0 CLK ) + USE CLOCK ;
    - gclk ( u_icg GCLK ) ( flop_1 CLK ) + USE CLOCK ;
    - enable ( flop_0 QN ) ( u_icg ENA ) + USE SIGNAL ;
    - data ( flop_1 QN ) ( u_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
