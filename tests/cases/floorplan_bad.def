# ----------------------------------------------------------------------------
# floorplan_bad.def : placement that breaks the floorplan targets
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kanjira_doa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204320 204320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3703 BY 1 STEP 54 0 ;
ROW ROW_739 asap7sc7p5t 2160 201690 FS DO 3703 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_snapshot_banks.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 20000 100000 ) N + HALO 2000 2000 2000 2000 ;
    - u_snapshot_banks.g_macro\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 40000 100000 ) N ;
    - u_core.u_y_memory.u_macro fakeram7_256x34 + FIXED ( 90000 60000 ) W + HALO 2000 2000 2000 2000 ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 19000 110000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - chained SDFHx1_ASAP7_75t_L + PLACED ( 70000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 150000 42 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 204278 100000 ) W ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -42 ) ( 12 42 ) + FIXED ( 100000 204278 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 31000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( plain CLK ) ( chained CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chained SI ) + USE SIGNAL ;
    - chain_end ( chained QN ) ( plain D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
