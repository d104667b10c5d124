VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14960 5560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_np.sym_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - u_np.sym_last_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - u_np.port_free_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 5076 2160 ) N ;
    - u_np.port_free_inv INVx1_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - u_np.queue_head_buf BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2160 2430 ) FS ;
    - u_np.queue_read_aoi AOI31xp33_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
    - u_np.queue_write_inv INVxp33_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - u_np.queue_count_oai OAI21xp5_ASAP7_75t_L + PLACED ( 3564 2430 ) FS ;
    - u_np.queue_count_aoi AOI22xp5_ASAP7_75t_L
      + PLACED ( 2160 2700 ) N ;
    - u_np.info_nand NAND2xp5_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
END COMPONENTS
END DESIGN
