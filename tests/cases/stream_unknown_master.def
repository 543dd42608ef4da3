# Bad input for flow/stream.py: one component's master (INVx1_ASAP7_75t_XX) is in no LEF, so the
# stream must stop with "masters without LEF" rather than write a dummy cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - good_cell INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - bad_cell INVx1_ASAP7_75t_XX + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
