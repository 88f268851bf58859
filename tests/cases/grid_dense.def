# ==============================================================================
# grid_dense.def : routed block whose grid takes too many tracks
# ==============================================================================
#
# scripts/report_layers.py must fail on it: M6 and M7 straps at twice the
# pitch that their limits allow, and a strap on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 12000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 36 STEP 54 270 ;

TRACKS X 16 DO 375 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 187 STEP 64 LAYER M7 ;
TRACKS X 60 DO 499 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 187 STEP 64 LAYER M6 ;

COMPONENTS 2 ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_1 INVx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

# M7 straps of 0.544 um every 1.6 um, M6 straps of 0.160 um every 0.8 um
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1600 1080 ) ( 1600 10800 )
      NEW M7 544 + SHAPE STRIPE ( 4800 1080 ) ( 4800 10800 )
      NEW M7 544 + SHAPE STRIPE ( 8000 1080 ) ( 8000 10800 )
      NEW M7 544 + SHAPE STRIPE ( 11200 1080 ) ( 11200 10800 )
      NEW M7 544 + SHAPE STRIPE ( 14400 1080 ) ( 14400 10800 )
      NEW M7 544 + SHAPE STRIPE ( 17600 1080 ) ( 17600 10800 )
      NEW M7 544 + SHAPE STRIPE ( 20800 1080 ) ( 20800 10800 )
      NEW M6 160 + SHAPE STRIPE ( 1080 1600 ) ( 22680 1600 )
      NEW M6 160 + SHAPE STRIPE ( 1080 3200 ) ( 22680 3200 )
      NEW M6 160 + SHAPE STRIPE ( 1080 4800 ) ( 22680 4800 )
      NEW M6 160 + SHAPE STRIPE ( 1080 6400 ) ( 22680 6400 )
      NEW M6 160 + SHAPE STRIPE ( 1080 8000 ) ( 22680 8000 )
      NEW M6 160 + SHAPE STRIPE ( 1080 9600 ) ( 22680 9600 )
      NEW M8 800 + SHAPE STRIPE ( 1080 6000 ) ( 22680 6000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3200 1080 ) ( 3200 10800 )
      NEW M7 544 + SHAPE STRIPE ( 6400 1080 ) ( 6400 10800 )
      NEW M7 544 + SHAPE STRIPE ( 9600 1080 ) ( 9600 10800 )
      NEW M7 544 + SHAPE STRIPE ( 12800 1080 ) ( 12800 10800 )
      NEW M7 544 + SHAPE STRIPE ( 16000 1080 ) ( 16000 10800 )
      NEW M7 544 + SHAPE STRIPE ( 19200 1080 ) ( 19200 10800 )
      NEW M7 544 + SHAPE STRIPE ( 22400 1080 ) ( 22400 10800 )
      NEW M6 160 + SHAPE STRIPE ( 1080 2400 ) ( 22680 2400 )
      NEW M6 160 + SHAPE STRIPE ( 1080 4000 ) ( 22680 4000 )
      NEW M6 160 + SHAPE STRIPE ( 1080 5600 ) ( 22680 5600 )
      NEW M6 160 + SHAPE STRIPE ( 1080 7200 ) ( 22680 7200 )
      NEW M6 160 + SHAPE STRIPE ( 1080 8800 ) ( 22680 8800 )
      NEW M6 160 + SHAPE STRIPE ( 1080 10400 ) ( 22680 10400 )
    ;
END SPECIALNETS

NETS 1 ;
    - n_0 ( u_0 Y ) ( u_1 A ) + USE SIGNAL
      + ROUTED M2 ( 2300 1215 ) ( 9000 * ) VIA23
      NEW M3 ( 9000 1215 ) ( * 3000 ) ;
END NETS

END DESIGN
