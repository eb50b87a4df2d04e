# Deliberately bad floorplan for the floorplan check. Faults: set A's u_work_a0 turned R180 in the
# north row, u_work_b3 on the south edge east of 160 um, u_outgoing1 on top of u_outgoing0, sym_valid
# on the north edge, no M7 bands, a cell inside a macro halo, and one scan chain of one flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ittiri_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264330 166320 ) ;
COMPONENTS 20 ;
    - u_user_map0.u_macro fakeram7_256x32 + FIXED ( 2160 122160 ) FN ;
    - u_user_map1.u_macro fakeram7_256x32 + FIXED ( 26520 122160 ) N ;
    - u_twiddle.u_macro fakeram_256x64 + FIXED ( 34880 122160 ) FN ;
    - u_work_a0.u_macro fakeram_256x64 + FIXED ( 67600 122160 ) S ;
    - u_work_a1.u_macro fakeram_256x64 + FIXED ( 84320 122160 ) FN ;
    - u_work_a2.u_macro fakeram_256x64 + FIXED ( 117040 122160 ) N ;
    - u_work_a3.u_macro fakeram_256x64 + FIXED ( 133760 122160 ) FN ;
    - u_outgoing0.u_macro fakeram_256x64 + FIXED ( 212730 122160 ) FN ;
    - u_outgoing1.u_macro fakeram_256x64 + FIXED ( 220000 122160 ) N ;
    - u_outgoing2.u_macro fakeram_256x64 + FIXED ( 212730 80160 ) FN ;
    - u_outgoing3.u_macro fakeram_256x64 + FIXED ( 245450 80160 ) N ;
    - u_incoming0.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) S ;
    - u_incoming1.u_macro fakeram_256x64 + FIXED ( 34880 2160 ) FS ;
    - u_work_b0.u_macro fakeram_256x64 + FIXED ( 51600 2160 ) S ;
    - u_work_b1.u_macro fakeram_256x64 + FIXED ( 84320 2160 ) FS ;
    - u_work_b2.u_macro fakeram_256x64 + FIXED ( 101040 2160 ) S ;
    - u_work_b3.u_macro fakeram_256x64 + FIXED ( 200000 2160 ) FS ;
    - u_input.count_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 80000 ) N ;
    - u_output.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - u_regs.ack_q SDFHx1_ASAP7_75t_R + PLACED ( 68000 121000 ) N ;
END COMPONENTS
PINS 4 ;
    - sym_valid + NET sym_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50004 166278 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 264288 20004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 166278 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 151020 166278 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input.count_q SI ) + USE SIGNAL ;
    - count ( u_input.count_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input.count_q SE ) ( u_output.valid_q SE ) ( u_regs.ack_q SE ) + USE SIGNAL ;
END NETS
END DESIGN
