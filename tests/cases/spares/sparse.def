# One cluster at the west end of a 100 um row pair: the spare-cell check must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 1000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - spare_0_register_0 SDFHx1_ASAP7_75t_R + FIRM ( 0 0 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_R + FIRM ( 1350 0 ) N ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_R + FIRM ( 1674 0 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_R + FIRM ( 1998 0 ) N ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_R + FIRM ( 2322 0 ) N ;
    - spare_0_and_0 AND2x2_ASAP7_75t_R + FIRM ( 2646 0 ) N ;
    - spare_0_or_0 OR2x2_ASAP7_75t_R + FIRM ( 2970 0 ) N ;
    - spare_0_xor_0 XOR2x1_ASAP7_75t_R + FIRM ( 3294 0 ) N ;
    - spare_0_xnor_0 XNOR2x1_ASAP7_75t_R + FIRM ( 3942 0 ) N ;
    - spare_0_andor_0 AO22x1_ASAP7_75t_R + FIRM ( 4590 0 ) N ;
    - spare_0_inverter_0 INVx1_ASAP7_75t_R + FIRM ( 5076 0 ) N ;
    - spare_0_inverter_1 INVx1_ASAP7_75t_R + FIRM ( 5238 0 ) N ;
    - spare_0_buffer_0 BUFx4_ASAP7_75t_R + FIRM ( 5400 0 ) N ;
    - spare_0_tie_low_0 TIELOx1_ASAP7_75t_R + FIRM ( 5778 0 ) N ;
    - spare_0_tie_high_0 TIEHIx1_ASAP7_75t_R + FIRM ( 5940 0 ) N ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 50000 270 ) FS ;
END COMPONENTS
END DESIGN
