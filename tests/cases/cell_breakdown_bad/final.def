VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - _3_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - _5_ TIELOx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - r$_DFF_P__7 TIELOx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - port_a_01 BUFx4_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - port_a_12 BUFx4_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - port_y3 BUFx4_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - rebuffer8 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - stray_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - spare_0 INVx2_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - spare_1 BUFx4_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1080 ) FS ;
END COMPONENTS
END DESIGN
