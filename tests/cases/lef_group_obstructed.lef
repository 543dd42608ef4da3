# ============================================================================
# lef_group_obstructed.lef : M7 obstructed across the foot of group 4
# ============================================================================
#
# Fails: no M7 obstruction in any group

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO witten_rpa
  FOREIGN witten_rpa 0 0 ;
  CLASS BLOCK ;
  SIZE 223.56 BY 223.56 ;
  PIN seg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 49.988 0.4 50.012 ;
    END
  END seg_data[0]
  PIN seg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 50.176 0.4 50.208 ;
    END
  END seg_data[1]
  PIN seg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.372 0.4 50.396 ;
    END
  END seg_data[2]
  PIN seg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 50.56 0.4 50.592 ;
    END
  END seg_data[3]
  PIN seg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 50.756 0.4 50.78 ;
    END
  END seg_data[4]
  PIN seg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 50.944 0.4 50.976 ;
    END
  END seg_data[5]
  PIN seg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.14 0.4 51.164 ;
    END
  END seg_data[6]
  PIN seg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 51.328 0.4 51.36 ;
    END
  END seg_data[7]
  PIN seg_byte_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.524 0.4 51.548 ;
    END
  END seg_byte_valid[0]
  PIN seg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 51.712 0.4 51.744 ;
    END
  END seg_data[8]
  PIN seg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 51.908 0.4 51.932 ;
    END
  END seg_data[9]
  PIN seg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 52.096 0.4 52.128 ;
    END
  END seg_data[10]
  PIN seg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.292 0.4 52.316 ;
    END
  END seg_data[11]
  PIN seg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 52.48 0.4 52.512 ;
    END
  END seg_data[12]
  PIN seg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 52.676 0.4 52.7 ;
    END
  END seg_data[13]
  PIN seg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 52.864 0.4 52.896 ;
    END
  END seg_data[14]
  PIN seg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 53.06 0.4 53.084 ;
    END
  END seg_data[15]
  PIN seg_byte_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 53.248 0.4 53.28 ;
    END
  END seg_byte_valid[1]
  PIN pw_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 19.988 223.56 20.012 ;
    END
  END pw_data[0]
  PIN pw_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 20.176 223.56 20.208 ;
    END
  END pw_data[1]
  PIN pw_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 20.372 223.56 20.396 ;
    END
  END pw_data[2]
  PIN pw_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 20.56 223.56 20.592 ;
    END
  END pw_data[3]
  PIN pw_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 20.756 223.56 20.78 ;
    END
  END pw_data[4]
  PIN pw_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 20.944 223.56 20.976 ;
    END
  END pw_data[5]
  PIN pw_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 21.14 223.56 21.164 ;
    END
  END pw_data[6]
  PIN pw_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 21.328 223.56 21.36 ;
    END
  END pw_data[7]
  PIN pw_byte_enable[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 21.524 223.56 21.548 ;
    END
  END pw_byte_enable[0]
  PIN hw_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 149.988 223.56 150.012 ;
    END
  END hw_data[0]
  PIN hw_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 150.176 223.56 150.208 ;
    END
  END hw_data[1]
  PIN hw_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 150.372 223.56 150.396 ;
    END
  END hw_data[2]
  PIN hw_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 150.56 223.56 150.592 ;
    END
  END hw_data[3]
  PIN hw_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 150.756 223.56 150.78 ;
    END
  END hw_data[4]
  PIN hw_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 150.944 223.56 150.976 ;
    END
  END hw_data[5]
  PIN hw_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 151.14 223.56 151.164 ;
    END
  END hw_data[6]
  PIN hw_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 223.16 151.328 223.56 151.36 ;
    END
  END hw_data[7]
  PIN hw_byte_enable[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 223.16 151.524 223.56 151.548 ;
    END
  END hw_byte_enable[0]
  PIN ahb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 180 0 180.024 0.4 ;
    END
  END ahb_clk
  PIN ahb_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 180.96 0 180.984 0.4 ;
    END
  END ahb_rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 181.92 0 181.944 0.4 ;
    END
  END irq
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 111.36 223.16 111.384 223.56 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 112.32 223.16 112.344 223.56 ;
    END
  END core_rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 110.4 223.16 110.424 223.56 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 6.36 2.16 7.96 221.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 16.36 2.16 17.96 221.4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M2 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M3 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M4 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M5 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M6 ;
      RECT 2.16 2.16 221.4 221.4 ;
    LAYER M7 ;
      RECT 0 0 12.4 223.56 ;
      RECT 24.88 0 49.648 223.56 ;
      RECT 62.128 0 86.896 223.56 ;
      RECT 99.376 0 124.144 223.56 ;
      RECT 136.624 0 161.456 223.56 ;
      RECT 173.936 0 198.704 223.56 ;
      RECT 211.184 0 223.56 223.56 ;
      RECT 124.144 0 136.624 2.529 ;
    LAYER M8 ;
      RECT 2.888 6.36 217.96 7.96 ;
    LAYER M9 ;
      RECT 6.36 2.16 7.96 221.4 ;
      RECT 16.36 2.16 17.96 221.4 ;
  END
END witten_rpa
END LIBRARY
