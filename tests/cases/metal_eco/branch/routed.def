VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN branch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 4 ;
    - spare_nand NAND2xp33_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - upper ( driver Y ) + USE SIGNAL
      + ROUTED M2 18 ( 576 333 ) ( 630 * )
      NEW M5 24 ( 621 324 ) ( * 918 )
      NEW M2 18 ( 612 909 ) ( 918 * ) ;
END SPECIALNETS
NETS 2 ;
    - spare_a ( tie L ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M3 ( 261 189 ) ( * 441 )
      NEW M2 ( 261 441 ) ( 1233 * )
      NEW M2 ( 261 189 ) VIA23
      NEW M2 ( 261 441 ) VIA23
      NEW M1 ( 261 189 ) VIA12
      NEW M1 ( 1233 441 ) VIA12 ;
    - metal_branch_0 ( load A ) ( spare_nand B ) + USE SIGNAL
      + ROUTED M2 ( 333 585 ) ( 909 * )
      NEW M1 ( 333 585 ) VIA12
      NEW M1 ( 909 585 ) VIA12 ;
END NETS
END DESIGN
