VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 7 ;
    - u_egress\/u_rf_lo\/u_mem fakeregfile_32x46 + FIXED ( 20088 30240 ) N ;
    - u_egress\/f0_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 10260 ) N ;
    - u_egress\/f1_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 10260 ) N ;
    - u_egress\/f2_reg SDFHx1_ASAP7_75t_R + PLACED ( 11000 10260 ) N ;
    - scan_out_buffer\[0\] BUFx2_ASAP7_75t_R + PLACED ( 24000 5130 ) N ;
    - spare_0_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 15390 ) N ;
    - spare_1_8 DFFHQNx2_ASAP7_75t_R + PLACED ( 9000 15390 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 20004 0 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 20484 0 ) N ;
    - rsp + NET rsp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 0 38016 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 12012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 28020 0 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 19008 29160 ) ( 27248 48120 ) ;
    - PLACEMENT + SOFT RECT ( 14688 29160 ) ( 19008 48120 ) ;
END BLOCKAGES
NETS 7 ;
    - clk ( PIN clk ) ( u_egress\/f0_reg CLK ) ( u_egress\/f1_reg CLK ) ( u_egress\/f2_reg CLK ) ( spare_0_8 CLK ) ( spare_1_8 CLK ) + USE CLOCK ;
    - clk2 ( PIN clk2 ) + USE CLOCK ;
    - rsp ( PIN rsp ) ( u_egress\/f0_reg D ) ( u_egress\/f1_reg D ) ( u_egress\/f2_reg D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_egress\/f0_reg SI ) ;
    - n0 ( u_egress\/f0_reg QN ) ( u_egress\/f1_reg SI ) ;
    - n1 ( u_egress\/f1_reg QN ) ( u_egress\/f2_reg SI ) ;
    - n2 ( u_egress\/f2_reg QN ) ( scan_out_buffer\[0\] A ) ;
    - scan_out[0] ( scan_out_buffer\[0\] Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
