VERSION 5.8 ;
DESIGN ittiri_cfr ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - cell_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - sram_0 fakeram_256x64 + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
