# Thermal sensor abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.784 0.000 8.808 0.240 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.744 0.000 9.768 0.240 ;
    END
  END EN
  PIN START
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.704 0.000 10.728 0.240 ;
    END
  END START
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.664 0.000 11.688 0.240 ;
    END
  END DONE
  PIN DOUT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.624 0.000 12.648 0.240 ;
    END
  END DOUT[0]
  PIN DOUT[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.584 0.000 13.608 0.240 ;
    END
  END DOUT[1]
  PIN DOUT[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.544 0.000 14.568 0.240 ;
    END
  END DOUT[2]
  PIN DOUT[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.504 0.000 15.528 0.240 ;
    END
  END DOUT[3]
  PIN DOUT[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.464 0.000 16.488 0.240 ;
    END
  END DOUT[4]
  PIN DOUT[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.424 0.000 17.448 0.240 ;
    END
  END DOUT[5]
  PIN DOUT[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.384 0.000 18.408 0.240 ;
    END
  END DOUT[6]
  PIN DOUT[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.344 0.000 19.368 0.240 ;
    END
  END DOUT[7]
  PIN DOUT[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.304 0.000 20.328 0.240 ;
    END
  END DOUT[8]
  PIN DOUT[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.264 0.000 21.288 0.240 ;
    END
  END DOUT[9]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.328 30.000 1.872 ;
        RECT 0.000 6.128 30.000 6.672 ;
        RECT 0.000 10.928 30.000 11.472 ;
        RECT 0.000 15.728 30.000 16.272 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.728 30.000 4.272 ;
        RECT 0.000 8.528 30.000 9.072 ;
        RECT 0.000 13.328 30.000 13.872 ;
        RECT 0.000 18.128 30.000 18.672 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 8.688 0.384 ;
      RECT 8.904 0.000 9.648 0.384 ;
      RECT 9.864 0.000 10.608 0.384 ;
      RECT 10.824 0.000 11.568 0.384 ;
      RECT 11.784 0.000 12.528 0.384 ;
      RECT 12.744 0.000 13.488 0.384 ;
      RECT 13.704 0.000 14.448 0.384 ;
      RECT 14.664 0.000 15.408 0.384 ;
      RECT 15.624 0.000 16.368 0.384 ;
      RECT 16.584 0.000 17.328 0.384 ;
      RECT 17.544 0.000 18.288 0.384 ;
      RECT 18.504 0.000 19.248 0.384 ;
      RECT 19.464 0.000 20.208 0.384 ;
      RECT 20.424 0.000 21.168 0.384 ;
      RECT 21.384 0.000 30.000 0.384 ;
      RECT 0.000 0.384 30.000 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 1.232 ;
      RECT 0.000 1.968 30.000 3.632 ;
      RECT 0.000 4.368 30.000 6.032 ;
      RECT 0.000 6.768 30.000 8.432 ;
      RECT 0.000 9.168 30.000 10.832 ;
      RECT 0.000 11.568 30.000 13.232 ;
      RECT 0.000 13.968 30.000 15.632 ;
      RECT 0.000 16.368 30.000 18.032 ;
      RECT 0.000 18.768 30.000 20.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 20.000 ;
  END
END thermal_sensor

END LIBRARY
