VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rnf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_tracker.u_trk_b0_lo.u_macro fakeregfile_32x46 + FIXED ( 1080 1200 ) N ;
    - u_tracker.u_trk.u_macro fakeregfile_64x64 + FIXED ( 1080 20000 ) N ;
END COMPONENTS
END DESIGN
