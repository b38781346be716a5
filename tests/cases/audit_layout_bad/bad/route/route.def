# input of the cell audit: an earlier stage's clean layout, which the audit must pass over
VERSION 5.8 ;
DESIGN audit_clean ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- u_small NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_out BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
