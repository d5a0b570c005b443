VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99792 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_meta0 fakeram7_256x32 + FIXED ( 2160 15120 ) FN ;
    - u_data0 fakeram_256x128 + FIXED ( 14688 15120 ) FN ;
    - u_meta1 fakeram7_256x32 + FIXED ( 35424 15120 ) N ;
    - u_data1 fakeram_256x128 + FIXED ( 48000 17280 ) FN ;
    - u_channel_cell INVx1_ASAP7_75t_R + PLACED ( 32000 40000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 80000 1080 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 82000 1080 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 84000 1080 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 99792 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -12 ) ( 12 12 ) + FIXED ( 99792 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 99792 2500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -144 -144 ) ( 144 144 ) + FIXED ( 50000 1500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 288 + SHAPE STRIPE ( 50000 0 ) ( 50000 110160 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) + USE SIGNAL ;
    - buffered ( u_buffer Y ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain_end ( u_flop0 QN ) ( u_channel_cell A ) + USE SIGNAL ;
END NETS
END DESIGN
