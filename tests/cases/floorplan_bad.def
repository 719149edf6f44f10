# Deliberately bad input for scripts/check_floorplan.py: every check but the macro list must fail.
# The outline is 1.5:1, the west shell column is not mirrored, the pair queue is turned, a flop sits
# in a keep-out, clk is off the corner, pair_valid is on the west edge and the chains are not stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gyor_ipu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97570 N DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_shell_store.u_shell_bank0.u_macro fakeram_256x64 + FIXED ( 20000 50000 ) N ;
    - u_shell_store.u_shell_bank1.u_macro fakeram_256x64 + FIXED ( 20000 3000 ) N ;
    - u_shell_store.u_shell_bank2.u_macro fakeram_256x64 + FIXED ( 57000 50000 ) N ;
    - u_shell_store.u_shell_bank3.u_macro fakeram_256x64 + FIXED ( 57000 3000 ) N ;
    - u_home_store.u_home_bank0.u_macro fakeram_256x64 + FIXED ( 80000 3000 ) FN ;
    - u_home_store.u_home_bank1.u_macro fakeram_256x64 + FIXED ( 110000 3000 ) N ;
    - u_pair_out.u_pair_queue.u_macro fakeregfile_128x64 + FIXED ( 100000 60000 ) E ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 37000 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -40000 ) ( 800 40000 )
        + FIXED ( 75000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50000 ) E ;
    - pair_valid + NET pair_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 60000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 70000 100000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M8 1600 + SHAPE STRIPE ( 2000 0 ) ( 2000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 0 2000 ) ( 150000 2000 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - pair_valid ( PIN pair_valid ) ( u_flop QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
