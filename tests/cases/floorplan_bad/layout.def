VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN delta_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219240 184680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3980 BY 1 STEP 54 0 ;
ROW ROW_667 asap7sc7p5t 2160 182250 FS DO 3980 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_filter_b0.u_store.u_ram fakeram_256x64 + FIXED ( 30285 138975 ) FN ;
- u_filter_b1.u_store.u_ram fakeram_256x64 + FIXED ( 30285 93885 ) N ;
- u_filter_b2.u_store.u_ram fakeram_256x64 + FIXED ( 30285 48795 ) FN ;
- u_filter_b3.u_store.u_ram fakeram_256x64 + FIXED ( 30285 3705 ) FN ;
- u_filter_b4.u_store.u_ram fakeram_256x64 + FIXED ( 85264 138975 ) N ;
- u_filter_b5.u_store.u_ram fakeram_256x64 + FIXED ( 85264 93885 ) N ;
- u_filter_b6.u_store.u_ram fakeram_256x64 + FIXED ( 85264 48795 ) N ;
- u_filter_b7.u_store.u_ram fakeram_256x64 + FIXED ( 85264 3705 ) N ;
- u_chunk_manager.u_pool_m0.u_ram fakeram_256x128 + FIXED ( 136246 95430 ) FN ;
- u_chunk_manager.u_pool_m1.u_ram fakeram_256x128 + FIXED ( 136246 5250 ) FN ;
- u_chunk_manager.u_pool_m2.u_ram fakeram_256x128 + FIXED ( 171236 95430 ) N ;
- u_chunk_manager.u_pool_m3.u_ram fakeram_256x128 + FIXED ( 106124 5250 ) N ;
- u_egress.out_buffer BUFx2_ASAP7_75t_L + FIXED ( 209240 10000 ) N ;
- u_drain.state_reg DFFHQNx1_ASAP7_75t_L + FIXED ( 60000 100080 ) N ;
- u_drain.count_reg SDFHx1_ASAP7_75t_L + FIXED ( 60000 100350 ) FS ;
END COMPONENTS
PINS 8 ;
- ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + FIXED ( 42 170000 ) N ;
- ingress0_data[0] + NET ingress0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + FIXED ( 219198 160000 ) N ;
- egress0_valid + NET egress0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + FIXED ( 219198 150000 ) N ;
- egress3_data[47] + NET egress3_data[47] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + FIXED ( 219198 12000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 109620 184638 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 40000 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 50000 42 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 60000 42 ) N ;
END PINS
BLOCKAGES 11 ;
- LAYER M1 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER V1 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER M2 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER V2 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER M3 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER V3 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER M4 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER V4 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER M5 RECT ( 194240 0 ) ( 219240 25000 ) ;
- LAYER V5 RECT ( 194240 0 ) ( 219240 25000 ) ;
- PLACEMENT RECT ( 194240 0 ) ( 219240 25000 ) ;
END BLOCKAGES
NETS 8 ;
- ingress0_valid ( PIN ingress0_valid ) ;
- ingress0_data[0] ( PIN ingress0_data[0] ) ;
- egress0_valid ( PIN egress0_valid ) ;
- egress3_data[47] ( PIN egress3_data[47] ) ;
- clk ( PIN clk ) ;
- scan_en ( PIN scan_en ) ( u_drain.count_reg SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
