VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 4000 ;
NETS 3 ;
    - clknet_0_u_cells\/slope_clock ( u_cells\/slope_reg\[0\] CLK ) ( clkbuf_0 Y ) + USE CLOCK
      + ROUTED M2 ( 1200 2400 ) ( 1800 * ) TAPER
      NEW M4 ( 1800 2400 ) ( * 5200 ) ;
    - u_cells\/g_slot\[0\].u_pipe\/sum\[3\] ( u_cells\/g_slot\[0\].u_pipe\/add_3 Y ) ( u_cells\/g_slot\[0\].u_pipe\/sum_q\[3\] D ) + USE SIGNAL
      + ROUTED M2 ( 3000 2400 ) ( 3600 * )
      NEW M3 ( 3600 2400 ) ( * 3000 ) ;
    - u_cells\/g_slot\[0\].u_pipe\/carry ( u_cells\/g_slot\[0\].u_pipe\/add_2 Y ) ( u_cells\/g_slot\[0\].u_pipe\/add_3 B ) + USE SIGNAL
      + ROUTED M2 ( 4200 2400 ) ( 4800 * ) ;
END NETS
END DESIGN
