# ------------------------------------------------------------------
# floorplan.def  core of four short rows
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN massasauga_tas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 4 STEP 54 270 ;
END DESIGN
