VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csm_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;

# Ten function cells and seven spares, two of them tie cells and one below
# a hierarchy level. u_fft/u_spare_count names a function cell.
COMPONENTS 20 ;
  - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
  - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
  - u_and2 AND2x2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
  - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
  - u_inv2 INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
  - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
  - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
  - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
  - u_fft/u_spare_count INVx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
  - spare_inv0 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
  - spare_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
  - spare_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
  - spare_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
  - spare_tie_hi0 TIEHIx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
  - spare_tie_lo0 TIELOx1_ASAP7_75t_R + PLACED ( 9180 0 ) N ;
  - u_fft/spare_inv1 INVx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
  - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 10260 0 ) N ;
  - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
  - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 11340 0 ) N ;
END COMPONENTS

END DESIGN
