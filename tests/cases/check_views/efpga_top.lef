# Test case of scripts/check_views.py: the abstract of make handoff, cut by hand to seven signal pins and two straps a supply.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO efpga_top
  FOREIGN efpga_top 0 0 ;
  CLASS BLOCK ;
  SIZE 421.2 BY 261.36 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.792 0.084 129.816 ;
    END
  END cfg_clk
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.648 0.084 129.672 ;
    END
  END fabric_clk
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.224 0.084 130.248 ;
    END
  END ring_in_valid
  PIN soc_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.104 0.084 151.128 ;
    END
  END soc_in[0]
  PIN soc_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.96 0.084 150.984 ;
    END
  END soc_out[0]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.216 0.084 129.24 ;
    END
  END tck
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.64 0.084 128.664 ;
    END
  END tdo
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  416.24 4.311 416.72 257.049 ;
        RECT  415.12 4.311 415.6 257.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  415.68 4.311 416.16 257.12 ;
        RECT  414.56 4.311 415.04 257.12 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 421.2 261.36 ;
    LAYER LVTP ;
     RECT  0 0 421.2 261.36 ;
    LAYER RVTN ;
     RECT  0 0 421.2 261.36 ;
    LAYER RVTP ;
     RECT  0 0 421.2 261.36 ;
    LAYER M1 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M2 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M3 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M4 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M5 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M6 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M7 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M8 ;
     RECT  0 0 421.2 261.36 ;
    LAYER M9 ;
     RECT  0 0 421.2 261.36 ;
  END
END efpga_top
END LIBRARY
