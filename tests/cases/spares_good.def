VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 6 ;
    - eco_spare_west_inv_0 sg13g2_inv_1 + PLACED ( 100000 100000 ) N ;
    - eco_spare_west_inv_0_tie sg13g2_tielo + PLACED ( 101440 100000 ) N ;
    - eco_spare_west_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 100000 103780 ) FS ;
    - eco_spare_west_dfrbpq_0_tie sg13g2_tielo
      + PLACED ( 96000 103780 ) FS ;
    - u_logic sg13g2_nand2_1 + PLACED ( 350000 300000 ) N ;
    - u_clock sg13g2_buf_4 + PLACED ( 360000 300000 ) N ;
END COMPONENTS
NETS 5 ;
    - eco_spare_west_inv_0_tie_net ( eco_spare_west_inv_0_tie L_LO ) ( eco_spare_west_inv_0 A ) + USE SIGNAL ;
    - eco_spare_west_dfrbpq_0_tie_net ( eco_spare_west_dfrbpq_0_tie L_LO ) ( eco_spare_west_dfrbpq_0 D )
      ( eco_spare_west_dfrbpq_0 RESET_B ) ( eco_spare_west_dfrbpq_0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 100480 105000 ) ( 100480 108000 ) ;
    - logic_out ( u_logic Y ) ( PIN logic_out ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clock A ) + USE CLOCK ;
    - clk_buffered ( u_clock X ) ( u_logic A ) ( u_logic B ) + USE CLOCK ;
END NETS
END DESIGN
