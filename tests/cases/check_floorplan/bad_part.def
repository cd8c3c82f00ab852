# Deliberate test fault: a partition layout that breaks the floorplan rules (FIFO orientation, row, order and pin edges, a keep-out, clock order and ports, pin edges and layers, chains)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 750000 1648080 ) ;
ROW ROW_0 CoreSite 480 3780 N DO 1560 BY 1 STEP 480 0 ;
ROW ROW_433 CoreSite 480 1640520 FS DO 1560 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_fifo0.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 790 287280 ) W ;
    - u_fifo1.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 235680 287280 ) E ;
    - u_fifo2.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 612000 287280 ) W ;
    - u_fifo3.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 376800 291060 ) W ;
    - u_log0.entry0 sg13g2_sdfrbpq_1 + PLACED ( 100320 1500030 ) N ;
    - u_formatter0.symbol0 sg13g2_sdfrbpq_1 + PLACED ( 150240 601020 ) N ;
    - u_formatter1.spare sg13g2_buf_1 + PLACED ( 215040 601020 ) N ;
    - u_entry.stray sg13g2_buf_1 + PLACED ( 139200 699300 ) N ;
    - u_entry.load sg13g2_buf_1 + PLACED ( 10080 1200150 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 380000 0 ) N ;
    - wclk + NET wclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -1000 ) ( 100 0 ) + PLACED ( 390000 1648080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -1000 ) ( 100 0 ) + PLACED ( 400000 1648080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -1000 ) ( 100 0 ) + PLACED ( 410000 1648080 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -500 -1000 ) ( 500 0 ) + PLACED ( 420000 1648080 ) N ;
    - rb_sym[0] + NET rb_sym[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -1000 ) ( 100 0 ) + PLACED ( 430000 1648080 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_log0.entry0 CLK ) ( u_fifo0.u_sram.u_macro A_CLK ) ( u_fifo1.u_sram.u_macro B_CLK )
      ( u_fifo2.u_sram.u_macro A_CLK ) ( u_fifo3.u_sram.u_macro A_CLK ) + USE SIGNAL ;
    - wclk ( PIN wclk ) ( u_formatter0.symbol0 CLK ) ( u_fifo0.u_sram.u_macro B_CLK ) ( u_fifo1.u_sram.u_macro A_CLK )
      ( u_fifo2.u_sram.u_macro B_CLK ) ( u_fifo3.u_sram.u_macro B_CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_log0.entry0 SCE ) ( u_formatter0.symbol0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_log0.entry0 SCD ) + USE SIGNAL ;
    - chain_link ( u_log0.entry0 Q ) ( u_formatter0.symbol0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_formatter0.symbol0 Q ) ( u_entry.load A ) + USE SIGNAL ;
    - rb_sym[0] ( PIN rb_sym[0] ) + USE SIGNAL ;
END NETS
END DESIGN
