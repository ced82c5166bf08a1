VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nand4_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 3 ;
    - u_gate sg13g2_nand4_1 + PLACED ( 2400 3780 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 7680 3780 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 11520 3780 ) N ;
END COMPONENTS
END DESIGN
