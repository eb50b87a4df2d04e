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
NETS 2 ;
    - upper ( driver Y ) ( load A ) ( spare_nand B ) + USE SIGNAL
      + ROUTED M2 ( 585 333 ) ( 621 * )
      NEW M5 ( 621 333 ) ( * 909 )
      NEW M2 ( 621 909 ) ( 909 * )
      NEW M2 ( 621 333 ) VIA23
      NEW M3 ( 621 333 ) VIA34
      NEW M4 ( 621 333 ) VIA45
      NEW M4 ( 621 909 ) VIA45
      NEW M3 ( 621 909 ) VIA34
      NEW M2 ( 621 909 ) VIA23
      NEW M1 ( 585 333 ) VIA12
      NEW M1 ( 909 909 ) VIA12 ;
    - spare_a ( tie L ) ( spare_nand A ) + USE SIGNAL ;
END NETS
END DESIGN
