VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efpga_fabric ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - spare00_ao21_0 AO21x1_ASAP7_75t_L + FIXED ( 1134 0 ) N ;
    - spare00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 1404 0 ) N ;
    - u_register_port.rdata_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 1 ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 1350 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - spare00_tie_lo ( spare00_tielo_0 L ) ( spare00_ao21_0 A1 ) ( spare00_ao21_0 A2 ) ( spare00_ao21_0 B ) + USE SIGNAL ;
    - reg_addr[0] ( PIN reg_addr[0] ) ( u_register_port.rdata_q\[2\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
