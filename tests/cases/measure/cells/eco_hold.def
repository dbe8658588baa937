VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;

# Ten cells, three of them delay cells that the top's ECO inserted on
# failing hold pins (eco_hold<N>, with and without an underscore), none
# named as the flow's own hold buffers, besides fill and a tap
COMPONENTS 12 ;
  - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - u_and1 AND2x2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - u_and2 AND2x2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
  - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
  - u_inv2 INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
  - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
  - eco_hold12 HB1xp67_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
  - eco_hold_13 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
  - u_profile/eco_hold7 HB2xp67_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
  - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
  - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
END COMPONENTS

END DESIGN
