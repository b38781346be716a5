# Deliberately bad placed partition for scripts/check_floorplan.py: a turned SRAM, a cell in its halo, a cell 44 um from a tap, a plain flop, a spare flop on the clock beside a tied one, a pin on the wrong edge and a pin on M7.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_store.u_macro fakeram7_64x256 + FIXED ( 60000 1500 ) E ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - near_tap BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - far_from_tap BUFx2_ASAP7_75t_R + PLACED ( 45000 540 ) N ;
    - u_land.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 810 ) FS ;
    - in_halo BUFx2_ASAP7_75t_R + PLACED ( 59000 810 ) FS ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - spare_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
    - spare_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
END COMPONENTS
PINS 2 ;
    - set_valid + NET set_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 16 40000 ) N ;
END PINS
NETS 2 ;
    - spare_low_0 ( spare_tie_0 L ) ( spare_0 CLK ) ( spare_0 D ) ( spare_1 D ) + USE SIGNAL ;
    - core_clk ( spare_1 CLK ) ( u_land.valid_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
