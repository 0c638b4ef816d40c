# Abstract of ifl_rsdec, as the chip top reads it
# Written by flow/ifl_rsdec/views.tcl from the routed layout and copied by make handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ifl_rsdec
  FOREIGN ifl_rsdec 0 0 ;
  CLASS BLOCK ;
  SIZE 300 BY 1520 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 2.408465 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 10.953612 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  191.42 1519.28 191.62 1520 ;
    END
  END clk
  PIN cw_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 0.72 684.28 ;
    END
  END cw_done
  PIN cw_error_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.84 0.72 696.04 ;
    END
  END cw_error_count[0]
  PIN cw_error_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.68 0.72 696.88 ;
    END
  END cw_error_count[1]
  PIN cw_error_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.133000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.278500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.52 0.72 697.72 ;
    END
  END cw_error_count[2]
  PIN cw_error_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.36 0.72 698.56 ;
    END
  END cw_error_count[3]
  PIN cw_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.245000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.782500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.2 0.72 699.4 ;
    END
  END cw_uncorrectable
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 10.500831 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 50.127283 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  267.26 1519.28 267.46 1520 ;
    END
  END enable
  PIN in_byte[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.350500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.220696 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 71.671246 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 679.04 300 679.24 ;
    END
  END in_byte[0]
  PIN in_byte[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.437000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.646500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 20.396521 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 90.462455 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 691.64 300 691.84 ;
    END
  END in_byte[1]
  PIN in_byte[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.437000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.646500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.858059 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 83.539378 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 686.6 300 686.8 ;
    END
  END in_byte[2]
  PIN in_byte[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.325000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.142500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.063187 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 75.462455 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 382.52 300 382.72 ;
    END
  END in_byte[3]
  PIN in_byte[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.093000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.598500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.096154 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 107.110806 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 684.92 300 685.12 ;
    END
  END in_byte[4]
  PIN in_byte[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.350500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.387363 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 71.927656 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 408.56 300 408.76 ;
    END
  END in_byte[5]
  PIN in_byte[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.013000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.238500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.132784 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 107.275642 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 699.2 300 699.4 ;
    END
  END in_byte[6]
  PIN in_byte[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.613000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.438500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.931319 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 83.869048 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 693.32 300 693.52 ;
    END
  END in_byte[7]
  PIN in_cw_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.053000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.918500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.745158 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 41.286663 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 698.36 300 698.56 ;
    END
  END in_cw_start
  PIN in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.325000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.142500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.855839 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 41.784727 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 697.52 300 697.72 ;
    END
  END in_sof
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.709000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.870500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.980908 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 51.347538 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 696.68 300 696.88 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.271900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.188000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.399500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 122.706000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.88 0.72 302.08 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.130000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 122.265000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.598000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.871000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 0.72 300.4 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.346000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 109.737000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.56 0.72 303.76 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.190000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 122.535000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.04 0.72 301.24 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.228900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.514000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.206000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.493000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.8 0.72 313 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.542000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 119.619000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 328.76 0.72 328.96 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.334000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 109.683000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 304.4 0.72 304.6 ;
    END
  END out_byte[7]
  PIN out_cw_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 550.52 0.72 550.72 ;
    END
  END out_cw_start
  PIN out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.4 0.72 535.6 ;
    END
  END out_sof
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 518.6 0.72 518.8 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 37.307900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.210000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 168.061500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.625000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAGATEAREA 0.938600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 177.035648 LAYER Metal4 ;
    ANTENNAMAXAREACAR 178.324802 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 798.918856 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 804.911824 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER Via4 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  142.46 1519.28 142.66 1520 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.483600 LAYER Metal4 ;
    ANTENNAMAXAREACAR 3.304798 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 16.351324 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.223946 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  129.02 1519.28 129.22 1520 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.053000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.918500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.604594 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 49.654123 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 300.2 300 300.4 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.643885 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 81.330936 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.04 300 301.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.562000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.709000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 16.127007 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 75.478694 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.88 300 302.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.437000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.646500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.893997 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 41.475141 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 302.72 300 302.92 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.648900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.346000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.096000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 109.737000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 306.08 0.72 306.28 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 25.282000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.949000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.6 0.72 308.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.271900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.826000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.399500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 111.897000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.12 0.72 311.32 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.734000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 120.483000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.64 0.72 313.84 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  20.54 1519.28 20.74 1520 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  294.8 1518.36 297 1520 ;
        RECT  294.8 0 297 1.64 ;
        RECT  294.8 0 297 1520 ;
        RECT  257 1518.36 259.2 1520 ;
        RECT  257 0 259.2 1.64 ;
        RECT  257 0 259.2 1520 ;
        RECT  219.2 1518.36 221.4 1520 ;
        RECT  219.2 0 221.4 1.64 ;
        RECT  219.2 0 221.4 1520 ;
        RECT  181.4 1518.36 183.6 1520 ;
        RECT  181.4 0 183.6 1.64 ;
        RECT  181.4 0 183.6 1520 ;
        RECT  143.6 1518.36 145.8 1520 ;
        RECT  143.6 0 145.8 1.64 ;
        RECT  143.6 0 145.8 1520 ;
        RECT  105.8 1518.36 108 1520 ;
        RECT  105.8 0 108 1.64 ;
        RECT  105.8 0 108 1520 ;
        RECT  68 1518.36 70.2 1520 ;
        RECT  68 0 70.2 1.64 ;
        RECT  68 0 70.2 1520 ;
        RECT  30.2 1518.36 32.4 1520 ;
        RECT  30.2 0 32.4 1.64 ;
        RECT  30.2 0 32.4 1520 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  275.9 1518.36 278.1 1520 ;
        RECT  275.9 0 278.1 1.64 ;
        RECT  275.9 0 278.1 1520 ;
        RECT  238.1 1518.36 240.3 1520 ;
        RECT  238.1 0 240.3 1.64 ;
        RECT  238.1 0 240.3 1520 ;
        RECT  200.3 1518.36 202.5 1520 ;
        RECT  200.3 0 202.5 1.64 ;
        RECT  200.3 0 202.5 1520 ;
        RECT  162.5 1518.36 164.7 1520 ;
        RECT  162.5 0 164.7 1.64 ;
        RECT  162.5 0 164.7 1520 ;
        RECT  124.7 1518.36 126.9 1520 ;
        RECT  124.7 0 126.9 1.64 ;
        RECT  124.7 0 126.9 1520 ;
        RECT  86.9 1518.36 89.1 1520 ;
        RECT  86.9 0 89.1 1.64 ;
        RECT  86.9 0 89.1 1520 ;
        RECT  49.1 1518.36 51.3 1520 ;
        RECT  49.1 0 51.3 1.64 ;
        RECT  49.1 0 51.3 1520 ;
        RECT  11.3 1518.36 13.5 1520 ;
        RECT  11.3 0 13.5 1.64 ;
        RECT  11.3 0 13.5 1520 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 300 1520 ;
    LAYER Metal2 ;
     RECT  0 0 300 1520 ;
    LAYER Metal3 ;
     RECT  0 0 300 1520 ;
    LAYER Metal4 ;
     RECT  0 0 300 1520 ;
    LAYER Metal5 ;
     RECT  0 0 300 1520 ;
  END
END ifl_rsdec
END LIBRARY

