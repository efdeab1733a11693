# PSFP floorplan that breaks the floorplan rules: square outline, a flipped and overlapping macro, a west pin, no grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2020160 2022680 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 4167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2007720 N DO 4167 BY 1 STEP 480 0 ;
TRACKS X 240 DO 4208 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 4815 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 4208 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 4815 STEP 420 LAYER Metal2 ;
COMPONENTS 3 ;
    - u_counters.u_cnt0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 1800000 ) FS ;
    - u_counters.u_cnt1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 600000 1800000 ) N + HALO 10000 10000 10000 10000 ;
    - u_filter.u_filt0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 20160 30000 ) N + HALO 10000 10000 10000 10000 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 2022320 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 500000 ) E ;
END PINS
END DESIGN
