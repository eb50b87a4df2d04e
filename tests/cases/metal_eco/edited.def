VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 4 ;
    - spare_nand NAND2xp33_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
END COMPONENTS
NETS 3 ;
    - held ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 585 333 ) ( 909 * )
      NEW M1 ( 585 333 ) VIA12
      NEW M1 ( 909 333 ) VIA12 ;
    - spare_a ( tie L ) ( spare_nand A ) + USE SIGNAL ;
    - spare\[1\] ( load Y ) ( spare_nand B ) + USE SIGNAL ;
END NETS
END DESIGN
