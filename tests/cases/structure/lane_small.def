VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
ROW ROW_1 asap7sc7p5t 20000 10000 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 10270 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - u_skid fakeregfile_64x64 + FIXED ( 1000 51000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 25000 10000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 79958 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 79958 ) S ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 79958 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 79958 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 79958 ) S ;
    - cfg_max_bytes[0] + NET cfg_max_bytes[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 79958 ) S ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
