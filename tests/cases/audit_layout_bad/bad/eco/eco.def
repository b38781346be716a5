# deliberate bad input of the cell audit: the last layout adds an unapproved
# hold buffer and two SLVT clock buffers, half of its standard cells
VERSION 5.8 ;
DESIGN audit_clean ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- u_small NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_out BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- clkbuf_0 BUFx12f_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
- clkbuf_1 BUFx12f_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
- clkbuf_2 BUFx12f_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
