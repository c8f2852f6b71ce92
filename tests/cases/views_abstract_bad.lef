VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bergamot_sdhc
  FOREIGN bergamot_sdhc 0 0 ;
  CLASS BLOCK ;
  SIZE 357.75 BY 71.55 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  357.666 36.048 357.75 36.072 ;
    END
  END core_clk
  PIN cfg_irq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  357.666 40.08 357.75 40.176 ;
    END
  END cfg_irq[0]
  PIN cfg_irq[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  357.666 40.32 357.75 40.344 ;
    END
  END cfg_irq[1]
  PIN phy0_rx_sym0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END phy0_rx_sym0[0]
  PIN phy0_rx_sym0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  120.0 50.688 120.084 50.712 ;
    END
  END phy0_rx_sym0[1]
  PIN spare_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  357.666 30.048 357.75 30.072 ;
    END
  END spare_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  352.875 0.801 354.875 71.289 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 357.75 71.55 ;
  END
END bergamot_sdhc

END LIBRARY
