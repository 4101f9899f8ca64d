# ==============================================================================
# views_pin_missing.lef
# Abstract as make views writes it, without pin vtx_data[1]
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gyula_scu
  FOREIGN gyula_scu 0 0 ;
  CLASS BLOCK ;
  SIZE 268.38 BY 268.38 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.672 0 108.696 0.24 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  111.36 0 111.392 0.24 ;
    END
  END core_rst_n
  PIN idx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.272 0.24 34.296 ;
    END
  END idx_data[12]
  PIN idx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 36.288 0.24 36.32 ;
    END
  END idx_data[13]
  PIN rast_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.72 133.95 150.752 134.19 ;
    END
  END rast_credit
  PIN rast_data[129]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 133.95 141.336 134.19 ;
    END
  END rast_data[129]
  PIN rast_data[130]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 133.95 142.2 134.19 ;
    END
  END rast_data[130]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.224 0 40.248 0.24 ;
    END
  END ring_clk
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 0 34.92 0.24 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.48 0 36.512 0.24 ;
    END
  END ring_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.192 0 60.216 0.24 ;
    END
  END scan_en
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 0 62.136 0.24 ;
    END
  END scan_in[15]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.32 0 64.352 0.24 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 0 66.072 0.24 ;
    END
  END scan_out[15]
  PIN vtx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 141.312 0.24 141.344 ;
    END
  END vtx_data[0]
  PIN vtx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 150.336 0.24 150.368 ;
    END
  END vtx_ready
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  134.96 2.151 136.56 133.19 ;
        RECT  113.36 2.151 114.96 266.229 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  138.16 2.151 139.76 133.19 ;
        RECT  116.56 2.151 118.16 266.229 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M2 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M3 ;
      RECT 0 0 268.38 134.19 ;
      RECT 0 134.19 134.19 268.38 ;
    LAYER M4 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M5 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M6 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M7 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
    LAYER M8 ;
      POLYGON 0 0 0 268.38 134.19 268.38 134.19 134.19 268.38 134.19 268.38 0 ;
  END
END gyula_scu
END LIBRARY
