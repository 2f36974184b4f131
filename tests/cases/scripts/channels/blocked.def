VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ebs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 300000 ) ;
ROW ROW_0 CoreSite 430080 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_port0.u_middle_tags.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_port1.u_middle_tags.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 0 146970 ) FS ;
    - u_port0.first_reg sg13g2_dfrbp_1 + PLACED ( 430080 0 ) N ;
    - u_port0.second_reg sg13g2_dfrbp_1 + PLACED ( 444000 0 ) N ;
    - u_port0.output_buffer sg13g2_buf_1 + PLACED ( 457920 0 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 430080 0 ) ( 440000 3780 ) ;
    - PLACEMENT RECT ( 470000 0 ) ( 478080 3780 ) ;
END BLOCKAGES
END DESIGN
