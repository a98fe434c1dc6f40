# Bad input for the SRAM pin reach check: one SRAM whose wire on rdata_out[0], beside VSS, runs on
# to x = 0.060 um in the macro, 12 nm into the real stripe, which starts at x = 0.048 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pin_reach_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 40000 ) ;
COMPONENTS 1 ;
    - u_south fakeregfile_128x64 + FIXED ( 12024 3024 ) N ;
END COMPONENTS
NETS 1 ;
    - south_wire ( u_south rdata_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 2000 3084 ) ( 12072 * ) ;
END NETS
END DESIGN
