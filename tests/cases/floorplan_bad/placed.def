VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 310122 208170 ) ;
COMPONENTS 4 ;
    - u_np.u_sram0.u_macro fakeram_256x64 + FIXED ( 10000 2160 ) FS ;
    - u_spec.u_sram_b0_p0.u_macro fakeram_256x128 + FIXED ( 129778 2160 ) FN ;
    - _000101_ NAND2xp5_ASAP7_75t_L + PLACED ( 30024 20250 ) N ;
    - _000102_ NAND2xp5_ASAP7_75t_L + PLACED ( 150012 190080 ) N ;
END COMPONENTS
PINS 5 ;
    - br_valid + NET br_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 12 120012 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 12 150012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 155004 208158 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 20004 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
      + PLACED ( 60004 12 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2160 2160 ) ( 42930 42930 ) ;
END BLOCKAGES
NETS 3 ;
    - br_valid ( PIN br_valid ) ( _000101_ A )
      + ROUTED M4 ( 12 120012 ) ( 30060 * )
      NEW M2 ( 30060 120012 ) ( * 20385 ) ;
    - sym_valid ( PIN sym_valid ) ( _000102_ Y )
      + ROUTED M8 ( 12 150012 ) ( 150048 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
