VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
    - clock_branch BUFx4_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
    - clock_leaf BUFx2_ASAP7_75t_R + PLACED ( 14000 5400 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 14000 8100 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 5400 ) N ;
    - flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 16500 5400 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 15500 8100 ) N ;
    - output_inverter INVx2_ASAP7_75t_SL + PLACED ( 17000 8100 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 17500 8100 ) N ;
    - scan_out_driver BUFx2_ASAP7_75t_R + PLACED ( 18000 8100 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 2700 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + FIXED ( 2000 19904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + FIXED ( 5000 19982 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + FIXED ( 6000 19982 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M6 ( 2000 19904 ) ( 2100 * ) VIA56
      NEW M5 ( 2100 19904 ) ( * 2835 ) VIA45
      NEW M4 ( 2100 2835 ) VIA34
      NEW M3 ( 2100 2835 ) VIA23
      NEW M2 ( 2100 2835 ) VIA12 ;
    - clk_root ( clock_root Y ) ( clock_branch A ) + USE CLOCK
      + ROUTED M1 ( 2300 2835 ) VIA12
      NEW M2 ( 2300 2835 ) VIA23
      NEW M3 ( 2300 2835 ) VIA34
      NEW M4 ( 2300 2835 ) VIA45
      NEW M5 ( 2300 2835 ) ( * 4000 ) VIA56
      NEW M6 ( 2300 4000 ) ( 10100 * ) VIA56
      NEW M5 ( 10100 4000 ) ( * 2835 ) VIA45
      NEW M4 ( 10100 2835 ) VIA34
      NEW M3 ( 10100 2835 ) VIA23
      NEW M2 ( 10100 2835 ) VIA12 ;
    - clk_branch ( clock_branch Y ) ( clock_leaf A ) ( clock_gate CLK ) + USE CLOCK
      + ROUTED M2 ( 10300 2835 ) ( 14100 * )
      NEW M3 ( 14100 2835 ) ( * 8235 ) ;
    - clk_leaf ( clock_leaf Y ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK ;
    - clk_gated ( clock_gate GCLK ) ( flop2 CLK ) + USE CLOCK ;
    - q0 ( flop0 QN ) ( flop1 D ) ( flop1 SI ) + USE SIGNAL ;
    - q1 ( flop1 QN ) ( flop2 D ) ( flop2 SI ) + USE SIGNAL ;
    - q2 ( flop2 QN ) ( output_inverter A ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
