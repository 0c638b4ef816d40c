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
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 3.165013 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 14.534740 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  153.02 1519.28 153.22 1520 ;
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
        RECT  0 691.64 0.72 691.84 ;
    END
  END cw_done
  PIN cw_error_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.245000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.782500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.36 0.72 698.56 ;
    END
  END cw_error_count[0]
  PIN cw_error_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.725000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.942500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.2 0.72 699.4 ;
    END
  END cw_error_count[1]
  PIN cw_error_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.52 0.72 697.72 ;
    END
  END cw_error_count[2]
  PIN cw_error_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.421000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.574500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.68 0.72 696.88 ;
    END
  END cw_error_count[3]
  PIN cw_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.037000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.846500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.84 0.72 696.04 ;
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
        RECT  278.78 1519.28 278.98 1520 ;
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
    ANTENNAMAXAREACAR 17.759158 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 78.594323 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 646.28 300 646.48 ;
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
    ANTENNAMAXAREACAR 20.563187 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 90.718865 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 623.6 300 623.8 ;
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
    ANTENNAMAXAREACAR 28.255495 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 125.334250 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 616.04 300 616.24 ;
    END
  END in_byte[2]
  PIN in_byte[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.350500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.925825 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 78.850733 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 601.76 300 601.96 ;
    END
  END in_byte[3]
  PIN in_byte[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.613000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.438500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.700550 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 87.330587 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 586.64 300 586.84 ;
    END
  END in_byte[4]
  PIN in_byte[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 27.596154 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 122.367217 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 607.64 300 607.84 ;
    END
  END in_byte[5]
  PIN in_byte[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.613000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.438500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.097986 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 84.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 595.04 300 595.24 ;
    END
  END in_byte[6]
  PIN in_byte[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.350500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 34.366759 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 152.779305 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 580.76 300 580.96 ;
    END
  END in_byte[7]
  PIN in_cw_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.229000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.710500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.324572 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 39.394024 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 666.44 300 666.64 ;
    END
  END in_cw_start
  PIN in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.151900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.562000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.359500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.709000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.897898 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.008025 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 37.451578 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 52.443277 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via3 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 663.92 300 664.12 ;
    END
  END in_sof
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.861000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.054500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.612341 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 40.688988 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 699.2 300 699.4 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.6 0.72 476.8 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.682000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 111.249000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 0.72 300.4 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 469.04 0.72 469.24 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.900000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 121.410000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.04 0.72 301.24 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 463.16 0.72 463.36 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 485 0.72 485.2 ;
    END
  END out_byte[5]
  PIN out_byte[6]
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
        RECT  0 320.36 0.72 320.56 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 18.202000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 82.089000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.48 0.72 356.68 ;
    END
  END out_byte[7]
  PIN out_cw_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.037000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.846500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.76 0.72 643.96 ;
    END
  END out_cw_start
  PIN out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.037000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.846500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.52 0.72 655.72 ;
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
        RECT  0 551.36 0.72 551.56 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 12.767900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 57.631500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.938600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 32.313319 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 146.135345 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.415573 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  152.06 1519.28 152.26 1520 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.085000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 36.562500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.735500 LAYER Metal4 ;
    ANTENNAMAXAREACAR 19.605340 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 89.447760 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.620137 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  81.02 1519.28 81.22 1520 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.133000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.278500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.093249 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 56.353072 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 300.2 300 300.4 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.338000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.201000 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.692585 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.550084 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.04 300 301.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.053000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.918500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.540261 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 71.817931 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.88 300 302.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.495000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.087500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.378049 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 39.997655 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 302.72 300 302.92 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.648900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.758000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.096000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 120.591000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.88 0.72 302.08 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.842000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 120.969000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.538000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.601000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 0.72 307.96 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.442000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.169000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 309.44 0.72 309.64 ;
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

