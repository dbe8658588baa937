VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csm_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
  - f0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - f1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
  - lockup0 DLLx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
  - g0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
  - g1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
  - g2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
  - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
  - loose SDFHx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS

PINS 7 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
  - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

# Chain 0 is sound. Chain 1 changes clock without a lockup, ends on no
# latch and is one flop longer than chain 0. The flop named loose is on
# no chain.
NETS 13 ;
  - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( lockup0 CLK ) ( g0 CLK ) ( g2 CLK ) ( loose CLK ) ;
  - hclk ( PIN hclk ) ( g1 CLK ) ;
  - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( g0 SE ) ( g1 SE ) ( g2 SE ) ( loose SE ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
  - f0_qn ( f0 QN ) ( f1 SI ) ;
  - f1_qn ( f1 QN ) ( lockup0 D ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( lockup0 Q ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( g0 SI ) ;
  - g0_qn ( g0 QN ) ( g1 SI ) ;
  - g1_qn ( g1 QN ) ( g2 SI ) ;
  - g2_qn ( g2 QN ) ( buffer0 A ) ;
  - scan_out[1] ( PIN scan_out[1] ) ( buffer0 Y ) ;
  - loose_qn ( loose QN ) ( loose SI ) ;
END NETS

END DESIGN
