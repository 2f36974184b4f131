VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ebs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 57 ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE DIST + PLACED ( 8000 0 ) N ;
    - DECAP_0_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 480 0 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 200000 56700 ) N ;
    - u_core.count_reg\[0\] sg13g2_dfrbp_1 + PLACED ( 420000 113400 ) N ;
    - u_core.in_reg sg13g2_dfrbp_1 + PLACED ( 10000 3780 ) FS ;
    - u_core.next_0 sg13g2_nand2_1 + PLACED ( 150000 98280 ) N ;
    - u_core.next_1 sg13g2_xor2_1 + PLACED ( 300000 7560 ) N ;
    - u_core.out_buf sg13g2_buf_4
      + PLACED ( 586000 109620 ) FS ;
    - u_core.sel_mux sg13g2_mux2_1 + PLACED ( 550000 3780 ) FS ;
    - spare_c0_tie0 sg13g2_tielo + FIXED ( 60000 37800 ) N ;
    - spare_c0_inv_1 sg13g2_inv_1 + FIXED ( 61920 37800 ) N ;
    - spare_c0_inv_4 sg13g2_inv_4 + FIXED ( 63360 37800 ) N ;
    - spare_c0_buf_1 sg13g2_buf_1 + FIXED ( 66240 37800 ) N ;
    - spare_c0_buf_4 sg13g2_buf_4 + FIXED ( 68160 37800 ) N ;
    - spare_c0_nand2 sg13g2_nand2_1 + FIXED ( 72000 37800 ) N ;
    - spare_c0_nor2 sg13g2_nor2_1 + FIXED ( 73920 37800 ) N ;
    - spare_c0_and2 sg13g2_and2_1 + FIXED ( 75840 37800 ) N ;
    - spare_c0_or2 sg13g2_or2_1 + FIXED ( 78240 37800 ) N ;
    - spare_c0_xor2 sg13g2_xor2_1 + FIXED ( 80640 37800 ) N ;
    - spare_c0_mux2 sg13g2_mux2_1 + FIXED ( 84480 37800 ) N ;
    - spare_c0_a21oi sg13g2_a21oi_1 + FIXED ( 89280 37800 ) N ;
    - spare_c0_o21ai sg13g2_o21ai_1 + FIXED ( 91680 37800 ) N ;
    - spare_c0_tiehi sg13g2_tiehi + FIXED ( 94080 37800 ) N ;
    - spare_c0_tielo sg13g2_tielo + FIXED ( 96000 37800 ) N ;
    - spare_c0_flop sg13g2_sdfrbpq_1 + FIXED ( 60000 41580 ) FS ;
    - spare_c1_tie0 sg13g2_tielo + FIXED ( 270000 75600 ) N ;
    - spare_c1_inv_1 sg13g2_inv_1 + FIXED ( 271920 75600 ) N ;
    - spare_c1_inv_4 sg13g2_inv_4 + FIXED ( 273360 75600 ) N ;
    - spare_c1_buf_1 sg13g2_buf_1 + FIXED ( 276240 75600 ) N ;
    - spare_c1_buf_4 sg13g2_buf_4 + FIXED ( 278160 75600 ) N ;
    - spare_c1_nand2 sg13g2_nand2_1 + FIXED ( 282000 75600 ) N ;
    - spare_c1_nor2 sg13g2_nor2_1 + FIXED ( 283920 75600 ) N ;
    - spare_c1_and2 sg13g2_and2_1 + FIXED ( 285840 75600 ) N ;
    - spare_c1_or2 sg13g2_or2_1 + FIXED ( 288240 75600 ) N ;
    - spare_c1_xor2 sg13g2_xor2_1 + FIXED ( 290640 75600 ) N ;
    - spare_c1_mux2 sg13g2_mux2_1 + FIXED ( 294480 75600 ) N ;
    - spare_c1_a21oi sg13g2_a21oi_1 + FIXED ( 299280 75600 ) N ;
    - spare_c1_o21ai sg13g2_o21ai_1 + FIXED ( 301680 75600 ) N ;
    - spare_c1_tiehi sg13g2_tiehi + FIXED ( 304080 75600 ) N ;
    - spare_c1_tielo sg13g2_tielo + FIXED ( 306000 75600 ) N ;
    - spare_c2_tie0 sg13g2_tielo + FIXED ( 480000 37800 ) N ;
    - spare_c2_inv_1 sg13g2_inv_1 + FIXED ( 481920 37800 ) N ;
    - spare_c2_inv_4 sg13g2_inv_4 + FIXED ( 483360 37800 ) N ;
    - spare_c2_buf_1 sg13g2_buf_1 + FIXED ( 486240 37800 ) N ;
    - spare_c2_buf_4 sg13g2_buf_4 + FIXED ( 488160 37800 ) N ;
    - spare_c2_nand2 sg13g2_nand2_1 + FIXED ( 492000 37800 ) N ;
    - spare_c2_nor2 sg13g2_nor2_1 + FIXED ( 493920 37800 ) N ;
    - spare_c2_and2 sg13g2_and2_1 + FIXED ( 495840 37800 ) N ;
    - spare_c2_or2 sg13g2_or2_1 + FIXED ( 498240 37800 ) N ;
    - spare_c2_xor2 sg13g2_xor2_1 + FIXED ( 500640 37800 ) N ;
    - spare_c2_mux2 sg13g2_mux2_1 + FIXED ( 504480 37800 ) N ;
    - spare_c2_a21oi sg13g2_a21oi_1 + FIXED ( 509280 37800 ) N ;
    - spare_c2_o21ai sg13g2_o21ai_1 + FIXED ( 511680 37800 ) N ;
    - spare_c2_tiehi sg13g2_tiehi + FIXED ( 514080 37800 ) N ;
    - spare_c2_tielo sg13g2_tielo + FIXED ( 516000 37800 ) N ;
    - spare_c2_flop sg13g2_sdfrbpq_1 + FIXED ( 480000 34020 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 60000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 10000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 600000 110000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 3780 ) ( 600000 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 600000 0 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_core.in_reg CLK ) ( u_core.count_reg\[0\] CLK ) + USE CLOCK
      + ROUTED Metal2 ( 203120 58590 ) ( * 7560 )
      NEW Metal3 ( 16960 7560 ) ( 203120 * )
      NEW Metal2 ( 16960 7560 ) Via2_YX ;
    - count_0 ( u_core.count_reg\[0\] Q ) ( u_core.next_0 B ) ( u_core.sel_mux S ) ( spare_c0_or2 B ) + USE SIGNAL ;
    - din ( PIN din ) ( u_core.in_reg D ) + USE SIGNAL ;
    - dout ( u_core.out_buf X ) ( PIN dout ) + USE SIGNAL ;
    - in_q ( u_core.in_reg Q ) ( u_core.next_0 A ) ( u_core.next_1 A )
      ( u_core.sel_mux A0 ) ( spare_c0_or2 A ) + USE SIGNAL ;
    - mux_out ( u_core.sel_mux X ) + USE SIGNAL ;
    - or_out ( spare_c0_or2 X ) ( u_core.out_buf A ) + USE SIGNAL ;
    - next_0 ( u_core.next_0 Y ) ( u_core.next_1 B ) ( u_core.sel_mux A1 ) + USE SIGNAL ;
    - next_1 ( u_core.next_1 X ) ( u_core.count_reg\[0\] D ) + USE SIGNAL
      + ROUTED Metal2 ( 301920 9450 ) ( * 115290 )
      NEW Metal3 ( 301920 115290 ) ( 426960 * ) ;
    - rst_n ( PIN rst_n ) ( u_core.in_reg RESET_B ) ( u_core.count_reg\[0\] RESET_B ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - spare_c0_inv_1_y ( spare_c0_inv_1 Y ) + USE SIGNAL ;
    - spare_c0_lo0 ( spare_c0_tie0 L_LO ) ( spare_c0_inv_1 A ) ( spare_c0_inv_4 A ) ( spare_c0_buf_1 A ) ( spare_c0_buf_4 A ) ( spare_c0_nand2 A )
      ( spare_c0_nand2 B ) ( spare_c0_nor2 A ) ( spare_c0_nor2 B ) ( spare_c0_and2 A ) ( spare_c0_and2 B )
      ( spare_c0_xor2 A ) ( spare_c0_xor2 B ) ( spare_c0_mux2 A0 ) ( spare_c0_mux2 A1 ) ( spare_c0_mux2 S )
      ( spare_c0_a21oi A1 ) ( spare_c0_a21oi A2 ) ( spare_c0_a21oi B1 ) ( spare_c0_o21ai A1 ) ( spare_c0_o21ai A2 ) ( spare_c0_o21ai B1 )
      ( spare_c0_flop CLK ) ( spare_c0_flop D ) ( spare_c0_flop SCD ) ( spare_c0_flop SCE ) ( spare_c0_flop RESET_B )
      + USE SIGNAL
      + ROUTED Metal1 ( 60960 39690 ) ( 96960 * )
      NEW Metal1 ( 60960 39690 ) ( * 43470 ) ;
    - spare_c1_lo0 ( spare_c1_tie0 L_LO ) ( spare_c1_inv_1 A ) ( spare_c1_inv_4 A ) ( spare_c1_buf_1 A ) ( spare_c1_buf_4 A ) ( spare_c1_nand2 A )
      ( spare_c1_nand2 B ) ( spare_c1_nor2 A ) ( spare_c1_nor2 B ) ( spare_c1_and2 A ) ( spare_c1_and2 B ) ( spare_c1_or2 A )
      ( spare_c1_or2 B ) ( spare_c1_xor2 A ) ( spare_c1_xor2 B ) ( spare_c1_mux2 A0 ) ( spare_c1_mux2 A1 ) ( spare_c1_mux2 S )
      ( spare_c1_a21oi A1 ) ( spare_c1_a21oi A2 ) ( spare_c1_a21oi B1 ) ( spare_c1_o21ai A1 ) ( spare_c1_o21ai A2 ) ( spare_c1_o21ai B1 )
      + USE SIGNAL
      + ROUTED Metal1 ( 270960 77490 ) ( 306960 * )
      NEW Metal1 ( 270960 77490 ) ( * 81270 ) ;
    - spare_c2_lo0 ( spare_c2_tie0 L_LO ) ( spare_c2_inv_1 A ) ( spare_c2_inv_4 A ) ( spare_c2_buf_1 A ) ( spare_c2_buf_4 A ) ( spare_c2_nand2 A )
      ( spare_c2_nand2 B ) ( spare_c2_nor2 A ) ( spare_c2_nor2 B ) ( spare_c2_and2 A ) ( spare_c2_and2 B ) ( spare_c2_or2 A )
      ( spare_c2_or2 B ) ( spare_c2_xor2 A ) ( spare_c2_xor2 B ) ( spare_c2_mux2 A0 ) ( spare_c2_mux2 A1 ) ( spare_c2_mux2 S )
      ( spare_c2_a21oi A1 ) ( spare_c2_a21oi A2 ) ( spare_c2_a21oi B1 ) ( spare_c2_o21ai A1 ) ( spare_c2_o21ai A2 ) ( spare_c2_o21ai B1 )
      ( spare_c2_flop CLK ) ( spare_c2_flop D ) ( spare_c2_flop SCD ) ( spare_c2_flop SCE ) ( spare_c2_flop RESET_B )
      + USE SIGNAL
      + ROUTED Metal1 ( 480960 39690 ) ( 516960 * )
      NEW Metal1 ( 480960 39690 ) ( * 35910 ) ;
END NETS
END DESIGN
