# A top floorplan that breaks each rule of flow/check_top_floorplan.tcl: a
# 3.1:1 die, a 38.64 um channel, u_part5 not mirrored, setup_valid on the west
# edge, ms_valid[0] over u_part1 and a pin on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 288360 ) ;

COMPONENTS 8 ;
    - u_part0 mpa_part + FIXED ( 14256 163620 ) N ;
    - u_part1 mpa_part + FIXED ( 158976 163620 ) N ;
    - u_part2 mpa_part + FIXED ( 333696 163620 ) N ;
    - u_part3 mpa_part + FIXED ( 478416 163620 ) N ;
    - u_part4 mpa_part + FIXED ( 14256 6480 ) FS ;
    - u_part5 mpa_part + FIXED ( 158976 6480 ) N ;
    - u_part6 mpa_part + FIXED ( 333696 6480 ) FS ;
    - u_part7 mpa_part + FIXED ( 478416 6480 ) FS ;
END COMPONENTS

PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -20 -20 ) ( 20 20 )
      + PLACED ( 0 140000 ) N ;
    - setup_valid + NET setup_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -20 -20 ) ( 20 20 )
      + PLACED ( 0 150000 ) N ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -20 -20 ) ( 20 20 )
      + PLACED ( 0 160000 ) N ;
    - ms_valid[0] + NET ms_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -20 -20 ) ( 20 20 )
      + PLACED ( 200000 288360 ) N ;
    - ms_valid[4] + NET ms_valid[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -20 -20 ) ( 20 20 )
      + PLACED ( 20000 0 ) N ;
    - setup_data[0] + NET setup_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -20 -20 ) ( 20 20 )
      + PLACED ( 900000 150000 ) N ;
END PINS

NETS 6 ;
    - clk_core ( PIN clk_core ) ;
    - setup_valid ( PIN setup_valid ) ;
    - disp_valid ( PIN disp_valid ) ;
    - ms_valid[0] ( PIN ms_valid[0] ) ;
    - ms_valid[4] ( PIN ms_valid[4] ) ;
    - setup_data[0] ( PIN setup_data[0] ) ;
END NETS

END DESIGN
