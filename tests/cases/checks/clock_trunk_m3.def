# Lane clock tree with its trunk on M3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_m3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
    - clkbuf_leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 30000 2700 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 10260 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 2700 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5100 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK
      + ROUTED M5 ( 5100 42 ) ( * 10400 )
      NEW M4 ( 5100 10400 ) VIA45
      NEW M3 ( 5100 10400 ) VIA34
      NEW M2 ( 5100 10400 ) VIA23
      NEW M1 ( 5100 10400 ) VIA12 ;
    - trunk ( clkbuf_root Y ) ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) + USE CLOCK
      + ROUTED M1 ( 5300 10400 ) VIA12
      NEW M2 ( 5300 10400 ) VIA23
      NEW M3 ( 5300 10400 ) VIA34
      NEW M4 ( 5300 10400 ) VIA45
      NEW M5 ( 5300 10400 ) VIA56
      NEW M6 ( 5300 10400 ) ( 30100 * )
      NEW M5 ( 30100 10400 ) VIA56
      NEW M4 ( 30100 10400 ) VIA45
      NEW M3 ( 30100 10400 ) VIA34
      NEW M2 ( 30100 10400 ) VIA23
      NEW M1 ( 30100 10400 ) VIA12
      NEW M3 ( 30100 10400 ) ( * 2800 )
      NEW M2 ( 30100 2800 ) VIA23
      NEW M1 ( 30100 2800 ) VIA12 ;
    - leaf_0 ( clkbuf_leaf_0 Y ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 30300 10400 ) ( 32100 * ) ;
    - leaf_1 ( clkbuf_leaf_1 Y ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 30300 2800 ) ( 32100 * ) ;
END NETS
END DESIGN
