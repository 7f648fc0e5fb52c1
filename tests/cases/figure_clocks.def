# ------------------------------------------------------------------
# figure_clocks.def
# Two small clock trees for the layout figure test
# ------------------------------------------------------------------
#
# Each clock port drives one buffer and its flops, on clock nets. The
# test draws this as it is, then strips the nets' clock use and expects
# the figure to fail.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN figure_clocks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;

ROW ROW_0 CoreSite 960 3780 N DO 120 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 120 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 11340 N DO 120 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 960 15120 FS DO 120 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 960 18900 N DO 120 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
    - clkbuf_0_clk_core sg13g2_buf_16 + PLACED ( 4800 3780 ) N ;
    - reg_a sg13g2_sdfrbpq_1 + PLACED ( 19200 3780 ) N ;
    - reg_b sg13g2_sdfrbpq_1 + PLACED ( 19200 7560 ) FS ;
    - clkbuf_0_clk_rd sg13g2_buf_16 + PLACED ( 4800 15120 ) FS ;
    - reg_c sg13g2_sdfrbpq_1 + PLACED ( 38400 15120 ) FS ;
    - data_buffer sg13g2_buf_1 + PLACED ( 38400 3780 ) N ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5760 500 ) N ;
    - clk_rd + NET clk_rd + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 5760 29740 ) N ;
END PINS

NETS 5 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED Metal2 ( 5760 0 ) ( * 5670 )
      NEW Metal1 ( 5760 5670 ) Via1_XY ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK
      + ROUTED Metal3 ( 15360 5670 ) ( 20160 * )
      NEW Metal2 ( 20160 5670 ) ( * 9450 )
      NEW Metal2 ( 20160 9450 ) RECT ( -100 0 100 155 ) ;
    - clk_rd ( PIN clk_rd ) ( clkbuf_0_clk_rd A ) + USE CLOCK
      + ROUTED Metal2 ( 5760 30240 ) ( * 17010 ) ;
    - clknet_0_clk_rd ( clkbuf_0_clk_rd X ) ( reg_c CLK ) + USE CLOCK
      + ROUTED Metal3 ( 15360 17010 ) ( 39360 * ) ;
    - data_a ( reg_a Q ) ( data_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 35040 5670 ) ( 38880 * ) ;
END NETS

END DESIGN
