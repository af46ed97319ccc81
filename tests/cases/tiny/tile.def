VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
# TRACKS lines from make_tracks.tcl with the die corners
DIEAREA ( 0 0 ) ( 10368 34560 ) ;
TRACKS X 9 DO 288 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 960 STEP 36 LAYER M1 ;
TRACKS X 9 DO 288 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 128 STEP 270 LAYER M2 ;
TRACKS X 9 DO 288 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 960 STEP 36 LAYER M3 ;
TRACKS X 9 DO 288 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;
TRACKS X 12 DO 216 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 720 STEP 48 LAYER M5 ;
TRACKS X 12 DO 216 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 540 STEP 64 LAYER M6 ;
TRACKS X 16 DO 162 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 540 STEP 64 LAYER M7 ;
COMPONENTS 1 ;
- rf fakeram7_64x21 + FIXED ( 1728 540 ) N + HALO 500 500 500 500 ;
END COMPONENTS
END DESIGN
