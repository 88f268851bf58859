# ==============================================================================
# floorplan_bad.def : placed layout that breaks the floorplan targets
# ==============================================================================
#
# scripts/check_floorplan.py must fail on it: a pool macro in R0, a cell in the
# pool band, a port on the wrong edge and layer, two ports out of the pin
# table's order, two ports one track apart, a strap on M8, a flip-flop without
# scan and a core with hardly any cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249318 167400 ) ;
COMPONENTS 13 ;
    - pool0_low fakeram_256x128 + FIXED ( 24408 81240 ) FS ;
    - pool0_high fakeram_256x128 + FIXED ( 41128 81240 ) N ;
    - pool1_low fakeram_256x128 + FIXED ( 80082 81240 ) FS ;
    - pool1_high fakeram_256x128 + FIXED ( 96802 81240 ) S ;
    - pool2_low fakeram_256x128 + FIXED ( 135756 81240 ) FS ;
    - pool2_high fakeram_256x128 + FIXED ( 152476 81240 ) S ;
    - pool3_low fakeram_256x128 + FIXED ( 191484 81240 ) FS ;
    - pool3_high fakeram_256x128 + FIXED ( 208204 81240 ) S ;
    - link0 fakeregfile_128x64 + FIXED ( 116326 24624 ) N ;
    - link1 fakeregfile_128x64 + FIXED ( 124686 24624 ) FN ;
    - band_buffer BUFx2_ASAP7_75t_R + PLACED ( 10044 120150 ) N ;
    - plain_register DFFHQNx1_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - scan_register SDFHx1_ASAP7_75t_R + PLACED ( 20044 10260 ) N ;
END COMPONENTS
PINS 6 ;
    - in_credit[1] + NET in_credit[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4140 ) N ;
    - in_credit[0] + NET in_credit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4380 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 249276 11484 ) N ;
    - backoff_level[0] + NET backoff_level[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + FIXED ( 116508 167358 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3180 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3228 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 3984 2151 ) ( 3984 165249 )
      NEW M6 544 + SHAPE STRIPE ( 24408 164816 ) ( 41128 164816 )
      NEW M8 800 + SHAPE STRIPE ( 2160 40000 ) ( 247158 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 7568 2151 ) ( 7568 165249 )
      NEW M6 544 + SHAPE STRIPE ( 24408 159056 ) ( 41128 159056 ) ;
END SPECIALNETS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( plain_register D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( plain_register CLK ) ( scan_register CLK ) + USE CLOCK ;
    - backoff_level[0] ( PIN backoff_level[0] ) ( scan_register QN ) ( scan_register SI ) + USE SIGNAL ;
END NETS
END DESIGN
