# Floorplan check case: fc_rx_valid placed on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wels_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
PINS 2 ;
    - fc_rx_valid + NET fc_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 299988 100020 ) N ;
    - tcp_tx_valid + NET tcp_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 299988 60036 ) N ;
END PINS
NETS 2 ;
    - fc_rx_valid ( PIN fc_rx_valid ) + USE SIGNAL ;
    - tcp_tx_valid ( PIN tcp_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
