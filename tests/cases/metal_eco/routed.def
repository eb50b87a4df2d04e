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
SPECIALNETS 1 ;
    - held ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 18 ( 576 333 ) ( 918 * ) ;
END SPECIALNETS
NETS 2 ;
    - spare_a ( tie L ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M3 ( 261 189 ) ( * 441 )
      NEW M2 ( 261 441 ) ( 585 * )
      NEW M2 ( 261 189 ) VIA23
      NEW M2 ( 261 441 ) VIA23
      NEW M1 ( 261 189 ) VIA12
      NEW M1 ( 585 441 ) VIA12 ;
    - spare\[1\] ( load Y ) ( spare_nand B ) + USE SIGNAL
      + ROUTED M4 ( 333 516 ) ( 909 * )
      NEW M3 ( 333 516 ) ( * 585 )
      NEW M3 ( 909 516 ) ( * 585 )
      NEW M3 ( 333 516 ) VIA34
      NEW M3 ( 909 516 ) VIA34
      NEW M2 ( 333 585 ) VIA23
      NEW M2 ( 909 585 ) VIA23
      NEW M1 ( 333 585 ) VIA12
      NEW M1 ( 909 585 ) VIA12 ;
END NETS
END DESIGN
