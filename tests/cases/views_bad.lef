# Bad abstract: short die, core_clk off its place, fc_rx_valid renamed, tcp_tx_valid on the west edge,
# M8 blocked, no M8 supply
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wels_rte
  FOREIGN wels_rte 0 0 ;
  CLASS BLOCK ;
  SIZE 307.8 BY 205.0 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.408 205.116 33.432 205.2 ;
    END
  END cfg_ack
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.008 205.116 154.032 205.2 ;
    END
  END core_clk
  PIN fc_rx_vld
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.088 0.084 101.112 ;
    END
  END fc_rx_vld
  PIN tcp_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.792 0.084 57.816 ;
    END
  END tcp_tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  46.460 2.151 48.260 203.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  21.460 2.151 23.260 203.049 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 307.8 205.2 ;
    LAYER M7 ;
     RECT  0 0 307.8 205.2 ;
    LAYER M8 ;
     RECT  0 0 307.8 205.2 ;
  END
END wels_rte
END LIBRARY
