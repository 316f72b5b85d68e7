VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10800 ) ;
ROW row0 asap7sc7p5t 1000 2160 FS DO 500 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 1000 2430 N DO 500 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
    - u_aclk_gate.u_cell ICGx2_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - u_reset_sync.chain_0 SDFHx1_ASAP7_75t_L + PLACED ( 2620 2160 ) FS ;
    - u_reset_sync.chain_1 SDFHx1_ASAP7_75t_L + PLACED ( 4240 2160 ) FS ;
    - u_config.entry_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 2430 ) N ;
    - u_config.entry_1 SDFHx1_ASAP7_75t_L + PLACED ( 2620 2430 ) N ;
    - u_config.entry_2 SDFHx1_ASAP7_75t_L + PLACED ( 4240 2430 ) N ;
    - u_config.entry_3 SDFHx1_ASAP7_75t_L + PLACED ( 5860 2430 ) N ;
    - u_config.entry_4 SDFHx1_ASAP7_75t_L + PLACED ( 7480 2430 ) N ;
    - u_config.entry_5 SDFHx1_ASAP7_75t_L + PLACED ( 9100 2430 ) N ;
    - u_config.entry_6 SDFHx1_ASAP7_75t_L + PLACED ( 10720 2430 ) N ;
    - u_config.entry_7 SDFHx1_ASAP7_75t_L + PLACED ( 5860 2160 ) FS ;
    - u_config.entry_8 SDFHx1_ASAP7_75t_L + PLACED ( 7480 2160 ) FS ;
    - u_config.entry_9 SDFHx1_ASAP7_75t_L + PLACED ( 9100 2160 ) FS ;
    - u_config.entry_10 SDFHx1_ASAP7_75t_L + PLACED ( 10720 2160 ) FS ;
    - u_config.entry_11 SDFHx1_ASAP7_75t_L + PLACED ( 12340 2160 ) FS ;
    - u_config.entry_12 SDFHx1_ASAP7_75t_L + PLACED ( 13960 2160 ) FS ;
    - u_config.entry_13 SDFHx1_ASAP7_75t_L + PLACED ( 15580 2160 ) FS ;
END COMPONENTS

PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 500 10776 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 1500 10776 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 2500 10776 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 3500 10776 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 4500 10776 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 5500 10776 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 6500 10776 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 7500 10776 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 8500 10776 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 9500 10776 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 10500 10776 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 11500 10776 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12500 10776 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 13500 10776 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 14500 10776 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 15500 10776 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 16500 10776 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 17500 10776 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 18500 10776 ) S ;
END PINS

NETS 21 ;
    - clk ( PIN clk ) ( u_aclk_gate.u_cell CLK ) ( u_reset_sync.chain_0 CLK ) ( u_reset_sync.chain_1 CLK ) + USE SIGNAL ;
    - aclk ( u_aclk_gate.u_cell GCLK ) ( u_config.entry_0 CLK ) ( u_config.entry_1 CLK ) ( u_config.entry_2 CLK ) ( u_config.entry_3 CLK ) ( u_config.entry_4 CLK ) ( u_config.entry_5 CLK ) ( u_config.entry_6 CLK ) ( u_config.entry_7 CLK ) ( u_config.entry_8 CLK ) ( u_config.entry_9 CLK ) ( u_config.entry_10 CLK ) ( u_config.entry_11 CLK ) ( u_config.entry_12 CLK ) ( u_config.entry_13 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset_sync.chain_0 D ) + USE SIGNAL ;
    - sync_q ( u_reset_sync.chain_0 QN ) ( u_reset_sync.chain_1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS

END DESIGN
