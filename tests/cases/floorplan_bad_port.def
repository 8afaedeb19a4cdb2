VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 40500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1820 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 39150 N DO 1820 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - mac_valid + NET mac_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 20016 40416 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + PLACED ( 30016 40416 ) N ;
    - cell_valid + NET cell_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 40016 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 50016 40458 ) N ;
END PINS
NETS 4 ;
    - mac_valid ( PIN mac_valid ) ( flop_a D ) ;
    - rx_clk ( PIN rx_clk ) ( flop_a CLK ) ;
    - core_clk ( PIN core_clk ) ( flop_b CLK ) ;
    - cell_valid ( PIN cell_valid ) ( buffer_a Y ) ;
END NETS
END DESIGN
