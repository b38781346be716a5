VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - _3_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - _5_ TIELOx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - r$_DFF_P__7 TIELOx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - port_a_01 BUFx4_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - port_a_12 BUFx4_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - port_y3 BUFx4_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
END COMPONENTS
END DESIGN
