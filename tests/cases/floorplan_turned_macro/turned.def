# ---------------------------------------------------------------------------
# turned.def : bank 0's first macro upright, pins away from its channel
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN willet_fec ;
UNITS DISTANCE MICRONS 1000 ;

COMPONENTS 1 ;
    - u_block_memory.u_bank0_ram0.u_macro fakeram7_256x256 + FIXED ( 2160 179520 ) N ;
END COMPONENTS

END DESIGN
