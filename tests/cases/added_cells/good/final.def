VERSION 5.8 ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
