VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ebs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 40000 ) ;
COMPONENTS 24 ;
    - u_port0.entry_reg[0] sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
    - u_port0.entry_reg[1] sg13g2_dfrbp_1 + PLACED ( 14400 0 ) N ;
    - u_port0.entry_reg[2] sg13g2_dfrbp_1 + PLACED ( 28800 0 ) N ;
    - u_port0.entry_reg[3] sg13g2_dfrbp_1 + PLACED ( 43200 0 ) N ;
    - u_port0.entry_reg[4] sg13g2_dfrbp_1 + PLACED ( 57600 0 ) N ;
    - u_port0.entry_reg[5] sg13g2_dfrbp_1 + PLACED ( 72000 0 ) N ;
    - u_port0.entry_reg[6] sg13g2_dfrbp_1 + PLACED ( 86400 0 ) N ;
    - u_port0.entry_reg[7] sg13g2_dfrbp_1 + PLACED ( 100800 0 ) N ;
    - u_port0.entry_reg[8] sg13g2_dfrbp_1 + PLACED ( 115200 0 ) N ;
    - u_port0.entry_reg[9] sg13g2_dfrbp_1 + PLACED ( 129600 0 ) N ;
    - u_port0.entry_reg[10] sg13g2_dfrbp_1 + PLACED ( 144000 0 ) N ;
    - u_port0.entry_reg[11] sg13g2_dfrbp_1 + PLACED ( 158400 0 ) N ;
    - u_port0.entry_reg[12] sg13g2_dfrbp_1 + PLACED ( 172800 0 ) N ;
    - u_port0.entry_reg[13] sg13g2_dfrbp_1 + PLACED ( 187200 0 ) N ;
    - u_port0.entry_reg[14] sg13g2_dfrbp_1 + PLACED ( 201600 0 ) N ;
    - u_port0.entry_reg[15] sg13g2_dfrbp_1 + PLACED ( 216000 0 ) N ;
    - u_port0.entry_reg[16] sg13g2_dfrbp_1 + PLACED ( 230400 0 ) N ;
    - u_port0.entry_reg[17] sg13g2_dfrbp_1 + PLACED ( 244800 0 ) N ;
    - u_port0.entry_reg[18] sg13g2_dfrbp_1 + PLACED ( 259200 0 ) N ;
    - u_port0.entry_reg[19] sg13g2_dfrbp_1 + PLACED ( 273600 0 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 0 3780 ) FS ;
    - clkbuf_leaf_3_clk sg13g2_buf_1 + PLACED ( 1920 3780 ) FS ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 3840 3780 ) FS ;
    - DECAP_0_1 sg13g2_decap_4 + PLACED ( 4320 3780 ) FS ;
END COMPONENTS
END DESIGN
