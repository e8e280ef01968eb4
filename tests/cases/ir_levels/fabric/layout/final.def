VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efpga_fabric ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - u_tile_0 efpga_tile + FIXED ( 2000 12000 ) N ;
    - u_spine BUFx2_ASAP7_75t_L + PLACED ( 25000 10000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 1000 10000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
END DESIGN
