VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO inbound_tx
  FOREIGN inbound_tx 0 0 ;
  CLASS BLOCK ;
  SIZE 1289.76 BY 2056.32 ;
  PIN adc_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1289.04 1002.86 1289.76 1003.06 ;
    END
  END adc_i[0]
  PIN adc_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
