VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ebs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
NETS 4 ;
    - htree_leaf_nw ( htree_leaf_nw_buffer X ) ( u_tile0 clk ) + USE CLOCK
      + ROUTED Metal4 ( 703905 1571640 ) RECT ( 105 100 155 145 )
      NEW Metal3 ( 701830 1496040 ) RECT ( 45 -100 505 100 )
      NEW Metal2 ( 701770 1496040 ) RECT ( -100 45 100 565 )
      NEW TopMetal1 ( 699150 1496460 ) ( * 1571640 )
      NEW Metal5 ( 701830 1496040 ) ( * 1496460 )
      NEW Metal5 ( 699150 1571640 ) ( 703905 * )
      NEW Metal5 ( 699150 1496460 ) ( 701830 * )
      NEW Metal4 ( 704160 1571640 ) ( * 1572580 )
      NEW Metal4 ( 703905 1571640 ) ( 704160 * )
      NEW Metal3 ( 701770 1496040 ) ( 701830 * )
      NEW Metal5 ( 699150 1571640 ) TopVia1EWNS
      NEW Metal5 ( 699150 1496460 ) TopVia1EWNS
      NEW Metal4 ( 703905 1571640 ) Via4_YX
      NEW Metal4 ( 701830 1496040 ) Via4_YX
      NEW Metal3 ( 701830 1496040 ) Via3_XY
      NEW Metal2 ( 701770 1496040 ) Via2_YX
      NEW Metal1 ( 701770 1496040 ) Via1_YY ;
    - htree_leaf_ne ( htree_leaf_ne_buffer X ) ( u_tile1 clk ) + USE CLOCK
      + ROUTED Metal4 ( 703905 1571640 ) RECT ( 105 100 155 145 )
      NEW Metal3 ( 701830 1496040 ) RECT ( 45 -100 505 100 )
      NEW Metal2 ( 701770 1496040 ) RECT ( -100 45 100 565 )
      NEW TopMetal1 ( 699150 1496460 ) ( * 1571640 )
      NEW Metal5 ( 701830 1496040 ) ( * 1496460 )
      NEW Metal5 ( 699150 1571640 ) ( 703905 * )
      NEW Metal5 ( 699150 1496460 ) ( 701830 * )
      NEW Metal4 ( 704160 1571640 ) ( * 1572580 )
      NEW Metal4 ( 703905 1571640 ) ( 704160 * )
      NEW Metal3 ( 701770 1496040 ) ( 701830 * )
      NEW Metal5 ( 699150 1571640 ) TopVia1EWNS
      NEW Metal5 ( 699150 1496460 ) TopVia1EWNS
      NEW Metal4 ( 703905 1571640 ) Via4_YX
      NEW Metal4 ( 701830 1496040 ) Via4_YX
      NEW Metal3 ( 701830 1496040 ) Via3_XY
      NEW Metal2 ( 701770 1496040 ) Via2_YX
      NEW Metal1 ( 701770 1496040 ) Via1_YY ;
    - htree_leaf_sw ( htree_leaf_sw_buffer X ) ( u_tile2 clk ) + USE CLOCK
      + ROUTED Metal4 ( 703905 1571640 ) RECT ( 105 100 155 145 )
      NEW Metal3 ( 701830 1496040 ) RECT ( 45 -100 505 100 )
      NEW Metal2 ( 701770 1496040 ) RECT ( -100 45 100 565 )
      NEW TopMetal1 ( 699150 1496460 ) ( * 1571640 )
      NEW Metal5 ( 701830 1496040 ) ( * 1496460 )
      NEW Metal5 ( 699150 1571640 ) ( 703905 * )
      NEW Metal5 ( 699150 1496460 ) ( 701830 * )
      NEW Metal4 ( 704160 1571640 ) ( * 1572580 )
      NEW Metal4 ( 703905 1571640 ) ( 704160 * )
      NEW Metal3 ( 701770 1496040 ) ( 701830 * )
      NEW Metal5 ( 699150 1571640 ) TopVia1EWNS
      NEW Metal5 ( 699150 1496460 ) TopVia1EWNS
      NEW Metal4 ( 703905 1571640 ) Via4_YX
      NEW Metal4 ( 701830 1496040 ) Via4_YX
      NEW Metal3 ( 701830 1496040 ) Via3_XY
      NEW Metal2 ( 701770 1496040 ) Via2_YX
      NEW Metal1 ( 701770 1496040 ) Via1_YY ;
    - htree_leaf_se ( htree_leaf_se_buffer X ) ( u_tile3 clk ) + USE CLOCK
      + ROUTED Metal4 ( 703905 1569960 ) RECT ( 105 100 155 145 )
      NEW Metal3 ( 701830 1496040 ) RECT ( 45 -100 505 100 )
      NEW Metal5 ( 701830 1569960 ) ( 703905 * )
      NEW Metal4 ( 704160 1569960 ) ( * 1572580 )
      NEW Metal4 ( 701830 1496040 ) ( * 1569960 )
      NEW Metal4 ( 703905 1569960 ) ( 704160 * )
      NEW Metal3 ( 701770 1496040 ) ( 701830 * )
      NEW Metal4 ( 703905 1569960 ) Via4_YX
      NEW Metal4 ( 701830 1569960 ) Via4_YX
      NEW Metal3 ( 701830 1496040 ) Via3_XY
      NEW Metal2 ( 701770 1496040 ) Via2_YX
      NEW Metal1 ( 701770 1496040 ) Via1_YY ;
END NETS
END DESIGN
