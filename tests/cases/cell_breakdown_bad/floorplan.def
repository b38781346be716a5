VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - _3_ NAND2xp5_ASAP7_75t_R + UNPLACED ;
    - _4_ BUFx2_ASAP7_75t_R + UNPLACED ;
    - r$_DFF_P_ DFFHQNx1_ASAP7_75t_R + UNPLACED ;
    - _5_ TIELOx1_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
END DESIGN
