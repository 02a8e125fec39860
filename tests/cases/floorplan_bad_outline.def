VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- g_bank[0].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 0 60000 ) N ;
- g_bank[1].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 32000 60000 ) N ;
- g_bank[2].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 54000 60000 ) N ;
- g_bank[3].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 76000 60000 ) N ;
- g_bank[4].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 98000 60000 ) N ;
- g_bank[5].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 120000 60000 ) N ;
- g_bank[6].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 142000 60000 ) N ;
- g_bank[7].u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 164000 60000 ) N ;
- u_intake.valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 195000 195000 ) N ;
- u_regs.u_ack_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 100000 5400 ) N ;
END COMPONENTS
PINS 8 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 200 70000 ) N ;
- q0_data[0] + NET q0_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 199800 100000 ) N ;
- cpw_valid + NET cpw_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 200 )
  + PLACED ( 50000 199800 ) N ;
- tst_valid + NET tst_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 200 90000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 200 20000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 199800 195000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 199800 196000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 )
  + PLACED ( 199800 20000 ) N ;
END PINS
NETS 8 ;
- req_valid ( PIN req_valid ) ;
- q0_data[0] ( PIN q0_data[0] ) ;
- cpw_valid ( PIN cpw_valid ) ( u_intake.valid_q D ) ;
- tst_valid ( PIN tst_valid ) ;
- clk ( PIN clk ) ( u_intake.valid_q CLK ) ( u_regs.u_ack_sync.meta CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_regs.u_ack_sync.meta SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- apb_psel ( PIN apb_psel ) ;
END NETS
END DESIGN
