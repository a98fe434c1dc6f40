# Good input for the SRAM pin reach check: two SRAMs, N and FS, whose wires and via pads stop at the
# east edge of pins beside a supply stripe, x = 0.024 um in the macro.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pin_reach_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 76000 ) ;
VIAS 2 ;
    - via34_long + RECT M3 ( -9 -17 ) ( 9 17 ) + RECT V3 ( -9 -12 ) ( 9 12 ) + RECT M4 ( -30 -12 ) ( 30 12 ) ;
    - via34_rule + VIARULE M4_M3widePWR0p864 + CUTSIZE 18 24 + LAYERS M3 V3 M4 + CUTSPACING 36 36
      + ENCLOSURE 0 5 11 0 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 2 ;
    - u_south fakeregfile_128x64 + FIXED ( 12024 3024 ) N ;
    - u_north fakeregfile_128x64 + FIXED ( 12024 39384 ) FS ;
END COMPONENTS
NETS 3 ;
    - south_wire ( u_south rdata_out[0] ) + USE SIGNAL
      + ROUTED M4 ( 2000 3084 ) ( 12036 * ) ;
    - south_via ( u_south rdata_out[3] ) + USE SIGNAL
      + ROUTED M5 ( 11988 3444 ) ( * 3516 )
      NEW M4 ( 11988 3516 ) ( 12036 * )
      NEW M4 ( 11988 3516 ) VIA45
      NEW M4 ( 11958 3516 ) via34_long
      NEW M4 ( 11928 3516 ) via34_rule ;
    - north_wire ( u_north rdata_out[5] ) + USE SIGNAL
      + ROUTED M4 ( 2000 72204 ) ( 12036 * ) ;
END NETS
END DESIGN
