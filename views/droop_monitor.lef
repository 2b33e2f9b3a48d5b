VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_monitor 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.472 0.096 5.496 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.424 0.096 5.448 ;
    END
  END enable
  PIN threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.376 0.096 5.400 ;
    END
  END threshold[7]
  PIN threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.328 0.096 5.352 ;
    END
  END threshold[6]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.280 0.096 5.304 ;
    END
  END threshold[5]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.232 0.096 5.256 ;
    END
  END threshold[4]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.184 0.096 5.208 ;
    END
  END threshold[3]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.136 0.096 5.160 ;
    END
  END threshold[2]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.088 0.096 5.112 ;
    END
  END threshold[1]
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.040 0.096 5.064 ;
    END
  END threshold[0]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.992 0.096 5.016 ;
    END
  END code[9]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.944 0.096 4.968 ;
    END
  END code[8]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.896 0.096 4.920 ;
    END
  END code[7]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.848 0.096 4.872 ;
    END
  END code[6]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.800 0.096 4.824 ;
    END
  END code[5]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.752 0.096 4.776 ;
    END
  END code[4]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.704 0.096 4.728 ;
    END
  END code[3]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.656 0.096 4.680 ;
    END
  END code[2]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.608 0.096 4.632 ;
    END
  END code[1]
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.560 0.096 4.584 ;
    END
  END code[0]
  PIN alert
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.512 0.096 4.536 ;
    END
  END alert
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.288 0.336 13.952 0.456 ;
        RECT 0.288 1.872 13.952 1.992 ;
        RECT 0.288 3.408 13.952 3.528 ;
        RECT 0.288 4.944 13.952 5.064 ;
        RECT 0.288 6.480 13.952 6.600 ;
        RECT 0.288 8.016 13.952 8.136 ;
        RECT 0.288 9.552 13.952 9.672 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.288 1.104 13.952 1.224 ;
        RECT 0.288 2.640 13.952 2.760 ;
        RECT 0.288 4.176 13.952 4.296 ;
        RECT 0.288 5.712 13.952 5.832 ;
        RECT 0.288 7.248 13.952 7.368 ;
        RECT 0.288 8.784 13.952 8.904 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END droop_monitor

END LIBRARY
