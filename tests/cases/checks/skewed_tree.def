# Clock tree with two flops eight buffers apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - clkbuf_root BUFx2_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
    - clkbuf_chain_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 10260 ) N ;
    - clkbuf_chain_1 BUFx2_ASAP7_75t_R + PLACED ( 7000 10260 ) N ;
    - clkbuf_chain_2 BUFx2_ASAP7_75t_R + PLACED ( 8000 10260 ) N ;
    - clkbuf_chain_3 BUFx2_ASAP7_75t_R + PLACED ( 9000 10260 ) N ;
    - clkbuf_chain_4 BUFx2_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - clkbuf_chain_5 BUFx2_ASAP7_75t_R + PLACED ( 11000 10260 ) N ;
    - clkbuf_chain_6 BUFx2_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - clkbuf_chain_7 BUFx2_ASAP7_75t_R + PLACED ( 13000 10260 ) N ;
    - flop_early DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 7560 ) N ;
    - flop_late DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5100 42 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - root ( clkbuf_root Y ) ( flop_early CLK ) ( clkbuf_chain_0 A ) + USE CLOCK ;
    - chain_0 ( clkbuf_chain_0 Y ) ( clkbuf_chain_1 A ) + USE CLOCK ;
    - chain_1 ( clkbuf_chain_1 Y ) ( clkbuf_chain_2 A ) + USE CLOCK ;
    - chain_2 ( clkbuf_chain_2 Y ) ( clkbuf_chain_3 A ) + USE CLOCK ;
    - chain_3 ( clkbuf_chain_3 Y ) ( clkbuf_chain_4 A ) + USE CLOCK ;
    - chain_4 ( clkbuf_chain_4 Y ) ( clkbuf_chain_5 A ) + USE CLOCK ;
    - chain_5 ( clkbuf_chain_5 Y ) ( clkbuf_chain_6 A ) + USE CLOCK ;
    - chain_6 ( clkbuf_chain_6 Y ) ( clkbuf_chain_7 A ) + USE CLOCK ;
    - chain_7 ( clkbuf_chain_7 Y ) ( flop_late CLK ) + USE CLOCK ;
    - data ( flop_early QN ) ( flop_late D ) ;
    - loop ( flop_late QN ) ( flop_early D ) ;
END NETS
END DESIGN
