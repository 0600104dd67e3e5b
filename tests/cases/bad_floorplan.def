VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cri_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104976 62100 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1900 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1900 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 30240 N DO 1900 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- q0 fakeregfile_128x64 + FIXED ( 17334 12960 ) FN ;
- q1 fakeregfile_128x64 + FIXED ( 43038 12960 ) N ;
- q2 fakeregfile_128x64 + FIXED ( 68742 12960 ) N ;
- q3 fakeregfile_128x64 + FIXED ( 95526 12960 ) N ;
- chain_first SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- chain_last SDFHx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
- stray SDFHx1_ASAP7_75t_L + PLACED ( 10800 1350 ) FS ;
END COMPONENTS
PINS 4 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 50 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 52000 50 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 54000 50 ) N ;
- chan_valid[0] + NET chan_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 50 ) N ;
END PINS
BLOCKAGES 3 ;
- PLACEMENT + SOFT RECT ( 13608 12960 ) ( 16254 46560 ) ;
- PLACEMENT + SOFT RECT ( 65016 12960 ) ( 67662 46560 ) ;
- PLACEMENT + SOFT RECT ( 91800 12960 ) ( 94446 46560 ) ;
END BLOCKAGES
NETS 5 ;
- scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_last SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
- link ( chain_first QN ) ( chain_last SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
- chan_valid[0] ( PIN chan_valid[0] ) ( stray QN ) ;
END NETS
END DESIGN
