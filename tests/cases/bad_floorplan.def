# A placed floorplan that breaks each rule of the floorplan check once: a wide outline,
# low utilization, an SRAM without halo over rows with its pins toward the near edge, a west pin
# on the east edge, a pin on M1, a signal wire on M8, the supply on M5 alone, and two scan chains
# of unequal length instead of eight, with one scan flop left out. An operand bank with its halo
# leaves two bands of equal height, but the MAC row cells planned for them are three north to one
# south. Row 2 is missing, row 0 stands in the south band, and a row guide is left behind. The check-floorplan-fails target reads it with settings that name no band for
# the rows past the fourth. The file is written by hand.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1812 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 58650 N DO 1812 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - mac_rows_south ( 1080 1080 ) ( 98892 6840 ) ;
END REGIONS
COMPONENTS 11 ;
    - u_ram fakeram_256x64 + FIXED ( 2160 1080 ) N ;
    - u_operand_banks.u_bank_0.g_256x64.u_ram fakeram_256x64 + FIXED ( 20088 9000 ) FN
      + HALO 2160 2160 2160 2160 ;
    - g_row\[0\].u_mac_row.lane_first INVx1_ASAP7_75t_L + PLACED ( 45036 1350 ) N ;
    - g_row\[0\].u_mac_row.lane_second INVx1_ASAP7_75t_L + PLACED ( 45198 1350 ) N ;
    - g_row\[1\].u_mac_row.lane_first INVx1_ASAP7_75t_L + PLACED ( 45036 58650 ) N ;
    - g_row\[3\].u_mac_row.lane_first INVx1_ASAP7_75t_L + PLACED ( 50004 1620 ) FS ;
    - u_zeroth SDFHx1_ASAP7_75t_L + PLACED ( 45036 1080 ) FS ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 50004 1080 ) FS ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 60012 1080 ) FS ;
    - u_third SDFHx1_ASAP7_75t_L + PLACED ( 70020 1080 ) FS ;
    - u_spare SDFHx1_ASAP7_75t_L + PLACED ( 80028 1080 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M1 ( -9 0 ) ( 9 36 )
        + PLACED ( 50004 0 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 100000 30000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40008 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40200 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 41016 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 41208 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 1000 )
        + FIXED ( 30000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M5 120 + SHAPE STRIPE ( 30000 0 ) ( 30000 60000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M5 120 + SHAPE STRIPE ( 31000 0 ) ( 31000 60000 ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_ram clk ) ( u_zeroth CLK ) ( u_first CLK ) ( u_second CLK ) ( u_third CLK ) ( u_spare CLK ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_first D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_zeroth SI ) + USE SIGNAL ;
    - zeroth_q ( u_zeroth QN ) ( u_first SI ) + USE SIGNAL ;
    - first_q ( u_first QN ) ( u_second SI ) + USE SIGNAL ;
    - second_q ( u_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_third SI ) + USE SIGNAL ;
    - third_q ( u_third QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_q ( u_spare QN ) + ROUTED M8 ( 80000 2000 ) ( 90000 * ) + USE SIGNAL ;
END NETS
END DESIGN
