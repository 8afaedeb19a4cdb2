VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - inverter_a INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - nand_a NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - and_a AND2x2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - delay_hold_0 HB4xp67_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - decap_1 DECAPx10_ASAP7_75t_SL + PLACED ( 6480 1350 ) FS ;
    - decap_2 DECAPx10_ASAP7_75t_SL + PLACED ( 6480 1620 ) N ;
    - decap_3 DECAPx10_ASAP7_75t_SL + PLACED ( 12960 1620 ) N ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
    - filler_1 FILLER_ASAP7_75t_SL + PLACED ( 13068 1080 ) N ;
    - filler_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 12960 1350 ) FS ;
    - filler_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 13014 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
