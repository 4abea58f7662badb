VERSION 5.8 ;
DESIGN argentite_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2617000 2617000 ) ;
COMPONENTS 2 ;
    - u_core.u_spare_buffer sg13g2_buf_1 + PLACED ( 1000000 1000000 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1021000 2297000 ) S ;
END COMPONENTS
END DESIGN
