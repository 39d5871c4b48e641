VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1084320 1772820 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2226 BY 1 STEP 480 0 ;
ROW ROW_464 CoreSite 7680 1761480 N DO 2226 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_sram0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 763560 ) N ;
- u_sram1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 344020 ) N ;
- u_sram2/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 7560 ) N ;
- stray_buffer sg13g2_buf_1 + PLACED ( 800000 500000 ) N ;
END COMPONENTS
PINS 5 ;
- lane_in_valid + NET lane_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -120 -420 ) ( 120 420 ) + PLACED ( 18720 1772400 ) N ;
- lane_out_valid + NET lane_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -420 -120 ) ( 420 120 ) + PLACED ( 1083900 900000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -120 -420 ) ( 120 420 ) + PLACED ( 500160 1772400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 600000 1771820 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER Metal5 ( -1100 -1100 ) ( 1100 1100 ) + PLACED ( 700000 1771720 ) N ;
END PINS
NETS 4 ;
- lane_in_valid ( PIN lane_in_valid ) ;
- lane_out_valid ( PIN lane_out_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
