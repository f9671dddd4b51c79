VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blff_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN blff_pll 0 0 ;
  SIZE 180 BY 140 ;
  SYMMETRY X Y ;

  # Each input's gate area is not in the data sheet: 0.06 um2 stands in,
  # so that the antenna check measures the nets into the pins.

  # reference and output, east face
  PIN ref_clk
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE CLOCK ;
    PORT
      LAYER met5 ;
        RECT 176.8 130.1 180 131.7 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met5 ;
        RECT 176.8 116.5 180 118.1 ;
    END
  END clk_out
  PIN locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 176.8 102.9 180 104.5 ;
    END
  END locked

  # static controls, south face
  PIN enable
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 160.7 0 162.3 3.2 ;
    END
  END enable
  PIN fb_div[0]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 153.9 0 155.5 3.2 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 147.1 0 148.7 3.2 ;
    END
  END fb_div[1]
  PIN fb_div[2]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 140.3 0 141.9 3.2 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 133.5 0 135.1 3.2 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 126.7 0 128.3 3.2 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 119.9 0 121.5 3.2 ;
    END
  END fb_div[5]

  # own supply, north face
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 20 130 40 140 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 60 130 80 140 ;
    END
  END VSS_PLL

  # body, with met5 kept 1.6 um clear of every pin
  OBS
    LAYER met1 ;
      RECT 0 0 180 140 ;
    LAYER met2 ;
      RECT 0 0 180 140 ;
    LAYER met3 ;
      RECT 0 0 180 140 ;
    LAYER met4 ;
      RECT 0 0 180 140 ;
    LAYER met5 ;
      RECT 0 4.8 175.2 128.4 ;
      RECT 0 0 118.3 4.8 ;
      RECT 163.9 0 175.2 4.8 ;
      RECT 0 128.4 18.4 140 ;
      RECT 41.6 128.4 58.4 140 ;
      RECT 81.6 128.4 175.2 140 ;
      RECT 175.2 0 180 101.3 ;
      RECT 175.2 106.1 180 114.9 ;
      RECT 175.2 119.7 180 128.5 ;
      RECT 175.2 133.3 180 140 ;
  END
END blff_pll

END LIBRARY
