# ------------------------------------------------------------------
# reference.def   reference that the bad floorplan departs from
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN massasauga_tas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 45630 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 43740 N DO 1829 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_schedule.u_gate_control.u_list_a.u_macro fakeram7_256x32 + FIXED ( 20000 3270 ) S ;
    - u_schedule.u_gate_control.u_list_b.u_macro fakeram7_256x32 + FIXED ( 40000 2280 ) N ;
    - stray_cell DFFHQNx1_ASAP7_75t_L + PLACED ( 29000 10000 ) N ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - chain_b SDFHx1_ASAP7_75t_L + PLACED ( 62000 1080 ) N ;
    - chain_c SDFHx1_ASAP7_75t_L + PLACED ( 64000 1080 ) N ;
    - u_unit.u_sync_flag.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 66000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 50000 45310 ) S ;
    - txd_valid + NET txd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 50 ) + PLACED ( 71000 45310 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 0 10000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 0 12000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -12 ) ( 50 12 ) + PLACED ( 100000 10000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 100000 12000 ) W ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( chain_a CLK ) ( chain_b CLK ) ( chain_c CLK ) ( u_unit.u_sync_flag.stage1 CLK ) ( stray_cell CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - link_ab ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - link_bc ( chain_b QN ) ( chain_c SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_c QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit.u_sync_flag.stage1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_unit.u_sync_flag.stage1 QN ) + USE SIGNAL ;
    - txd_valid ( PIN txd_valid ) ( stray_cell QN ) + USE SIGNAL ;
END NETS
END DESIGN
