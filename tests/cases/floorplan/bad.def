VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csm_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 45000 ) ;

ROW row_bottom asap7sc7p5t 1080 1080 N DO 1072 BY 1 STEP 54 0 ;
ROW row_top asap7sc7p5t 1080 43650 N DO 1072 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_bank0/u_macro fakeram7_256x32 + FIXED ( 2000 1080 ) N ;
- u_bank4/u_macro fakeram7_256x32 + FIXED ( 45000 1080 ) FN ;
- u_input/first SDFHx1_ASAP7_75t_L + PLACED ( 10500 10000 ) N ;
- u_sync/meta SDFHx1_ASAP7_75t_L + PLACED ( 20000 5000 ) N ;
- u_sync/q SDFHx1_ASAP7_75t_L + PLACED ( 21000 5000 ) N ;
- u_core/second SDFHx1_ASAP7_75t_L + PLACED ( 25000 5000 ) N ;
- u_core/third SDFHx1_ASAP7_75t_L + PLACED ( 27000 5000 ) N ;
- u_core/fourth SDFHx1_ASAP7_75t_L + PLACED ( 29000 5000 ) N ;
- scan_lockup_0_end DLLx1_ASAP7_75t_R + PLACED ( 22000 5000 ) N ;
- u_core/loose BUFx2_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
END COMPONENTS

PINS 10 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16008 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17016 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18024 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 45000 ) S ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 50000 0 ) N ;
- xp_valid + NET xp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 0 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( 0 -144 ) ( 55000 144 ) + FIXED ( 2000 30000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M4 ( 0 -48 ) ( 55000 48 ) + FIXED ( 2000 35000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( u_bank0/u_macro VDD ) ( u_bank4/u_macro VDD ) ( u_input/first VDD )
  ( u_sync/meta VDD ) ( u_sync/q VDD ) ( u_core/second VDD ) ( u_core/third VDD )
  ( u_core/fourth VDD ) ( scan_lockup_0_end VDD ) + USE POWER ;
- VSS ( PIN VSS ) ( u_bank0/u_macro VSS ) ( u_bank4/u_macro VSS ) ( u_input/first VSS )
  ( u_sync/meta VSS ) ( u_sync/q VSS ) ( u_core/second VSS ) ( u_core/third VSS )
  ( u_core/fourth VSS ) ( scan_lockup_0_end VSS ) ( u_core/loose VSS ) + USE GROUND ;
END SPECIALNETS

NETS 11 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_input/first SI ) ;
- first_qn ( u_input/first QN ) ( u_sync/meta SI ) ;
- meta_qn ( u_sync/meta QN ) ( u_sync/q D ) ( scan_lockup_0_end D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_lockup_0_end Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_sync/q SI ) ;
- q_qn ( u_sync/q QN ) ( u_core/second SI ) ;
- second_qn ( u_core/second QN ) ( u_core/third SI ) ;
- third_qn ( u_core/third QN ) ( u_core/fourth SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_core/fourth QN ) ;
- clk ( PIN clk ) ( u_input/first CLK ) ( u_sync/meta CLK ) ( u_sync/q CLK ) ( u_core/second CLK )
  ( u_core/third CLK ) ( u_core/fourth CLK ) ( scan_lockup_0_end CLK ) ( u_core/loose A ) ;
- in_valid ( PIN in_valid ) ( u_input/first D ) ;
END NETS

END DESIGN
