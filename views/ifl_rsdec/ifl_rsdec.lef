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
    ANTENNAMAXAREACAR 2.143783 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 9.762545 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  192.38 1519.28 192.58 1520 ;
    END
  END clk
  PIN cw_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.037000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.846500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.24 0.72 683.44 ;
    END
  END cw_done
  PIN cw_error_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.653000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.118500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.68 0.72 696.88 ;
    END
  END cw_error_count[0]
  PIN cw_error_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.133000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.278500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.52 0.72 697.72 ;
    END
  END cw_error_count[1]
  PIN cw_error_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.613000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.438500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.36 0.72 698.56 ;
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
        RECT  0 693.32 0.72 693.52 ;
    END
  END cw_error_count[3]
  PIN cw_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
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
    ANTENNAMAXAREACAR 11.039569 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 52.517986 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  278.78 1519.28 278.98 1520 ;
    END
  END enable
  PIN in_byte[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.861000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.054500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.288047 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 30.229663 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 689.96 300 690.16 ;
    END
  END in_byte[0]
  PIN in_byte[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.053000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.918500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.815440 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 37.102934 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 376.64 300 376.84 ;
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
        RECT  299.28 673.16 300 673.36 ;
    END
  END in_byte[2]
  PIN in_byte[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.861000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.054500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.288047 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 30.229663 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 372.44 300 372.64 ;
    END
  END in_byte[3]
  PIN in_byte[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.573000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.758500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.781960 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 45.769231 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 680.72 300 680.92 ;
    END
  END in_byte[4]
  PIN in_byte[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.941000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.414500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.730770 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 32.221915 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 686.6 300 686.8 ;
    END
  END in_byte[5]
  PIN in_byte[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.335000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.187500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.770615 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 50.401218 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 679.88 300 680.08 ;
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
    ANTENNAMAXAREACAR 14.848902 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 65.004579 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 628.64 300 628.84 ;
    END
  END in_byte[7]
  PIN in_cw_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.399000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.655500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.265357 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 44.623686 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 699.2 300 699.4 ;
    END
  END in_cw_start
  PIN in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.725000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.942500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.393747 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 62.205313 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 698.36 300 698.56 ;
    END
  END in_sof
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.941000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.414500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.730770 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 32.221915 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 697.52 300 697.72 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.554000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 119.673000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 306.92 0.72 307.12 ;
    END
  END out_byte[0]
  PIN out_byte[1]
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
        RECT  0 303.56 0.72 303.76 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.271900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.732900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.914000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.399500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.474000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 121.293000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.04 0.72 301.24 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.480900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.878000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.340000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 121.131000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 0.72 300.4 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.418000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 123.561000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.88 0.72 302.08 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.271900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.458000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.399500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 119.241000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 0.72 307.96 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.816900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.794000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.852000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 120.753000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.538000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.601000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.88 0.72 323.08 ;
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
        RECT  0 553.04 0.72 553.24 ;
    END
  END out_cw_start
  PIN out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.12 0.72 542.32 ;
    END
  END out_sof
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.037000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.846500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.8 0.72 523 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 2.639337 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 11.916874 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  147.26 1519.28 147.46 1520 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 43.111867 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 196.252346 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  116.54 1519.28 116.74 1520 ;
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
    ANTENNAPARTIALMETALAREA 1.306000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.057000 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.399281 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 62.230216 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 1.990000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.135000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.123133 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 79.961262 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.88 300 302.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.783000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.383500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.390427 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 54.186497 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 302.72 300 302.92 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.334000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 109.683000 LAYER Metal5 ;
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
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.442000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.169000 LAYER Metal5 ;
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
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.622000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.979000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 310.28 0.72 310.48 ;
    END
  END scan_out[2]
  PIN scan_out[3]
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

