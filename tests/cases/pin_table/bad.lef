# Written for the test of scripts/pin_table.py: the good case with scan_in[0]
# moved inside the block, where it touches no edge; the script must stop.
VERSION 5.8 ;
MACRO inbound_tx
  CLASS BLOCK ;
  SIZE 100 BY 200 ;
  PIN clk_bb
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 99.85 1 100.15 ;
    END
  END clk_bb
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 90.0 0.72 90.2 ;
    END
  END reg_ack
  PIN adc_i\[0\]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 95.0 100 95.2 ;
    END
  END adc_i\[0\]
  PIN scan_in\[0\]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.0 50 40.2 50.72 ;
    END
  END scan_in\[0\]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 5 12 195 ;
    END
  END VDD
END inbound_tx
END LIBRARY
