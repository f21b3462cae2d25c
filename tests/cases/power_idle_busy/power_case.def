# Clock gate left open while idle
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 6 ;
    - check XOR2xp5_ASAP7_75t_R ;
    - gate ICGx1_ASAP7_75t_R ;
    - hold_0 DFFHQNx1_ASAP7_75t_R ;
    - hold_1 DFFHQNx1_ASAP7_75t_R ;
    - hold_2 DFFHQNx1_ASAP7_75t_R ;
    - hold_3 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL ;
    - data[2] + NET data[2] + DIRECTION INPUT + USE SIGNAL ;
    - data[3] + NET data[3] + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - parity + NET parity + DIRECTION OUTPUT + USE SIGNAL ;
    - result[0] + NET result[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - result[1] + NET result[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - result[2] + NET result[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - result[3] + NET result[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( gate CLK ) + USE SIGNAL ;
    - data[0] ( PIN data[0] ) ( hold_0 D ) + USE SIGNAL ;
    - data[1] ( PIN data[1] ) ( hold_1 D ) + USE SIGNAL ;
    - data[2] ( PIN data[2] ) ( hold_2 D ) + USE SIGNAL ;
    - data[3] ( PIN data[3] ) ( hold_3 D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( gate ENA ) + USE SIGNAL ;
    - gated_clock ( hold_3 CLK ) ( hold_2 CLK ) ( hold_1 CLK ) ( hold_0 CLK ) ( gate GCLK ) + USE SIGNAL ;
    - parity ( PIN parity ) ( check Y ) + USE SIGNAL ;
    - result[0] ( PIN result[0] ) ( hold_0 QN ) ( check A ) + USE SIGNAL ;
    - result[1] ( PIN result[1] ) ( hold_1 QN ) ( check B ) + USE SIGNAL ;
    - result[2] ( PIN result[2] ) ( hold_2 QN ) + USE SIGNAL ;
    - result[3] ( PIN result[3] ) ( hold_3 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate SE ) + USE SIGNAL ;
END NETS
END DESIGN
