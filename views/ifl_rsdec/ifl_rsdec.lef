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
    ANTENNAPARTIALMETALAREA 3.047900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.322000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.891500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.129000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 12.526951 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 56.484009 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  202.94 1519.28 203.14 1520 ;
    END
  END clk
  PIN cw_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.341000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.214500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.2 0.72 699.4 ;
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
    ANTENNAPARTIALMETALAREA 0.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.622500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.52 0.72 697.72 ;
    END
  END cw_error_count[1]
  PIN cw_error_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.093000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.598500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.68 0.72 696.88 ;
    END
  END cw_error_count[2]
  PIN cw_error_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.613000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.438500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.84 0.72 696.04 ;
    END
  END cw_error_count[3]
  PIN cw_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.133000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.278500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 695 0.72 695.2 ;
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
    ANTENNAMAXAREACAR 11.570836 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 54.908689 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  278.78 1519.28 278.98 1520 ;
    END
  END enable
  PIN in_byte[0]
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
        RECT  299.28 622.76 300 622.96 ;
    END
  END in_byte[0]
  PIN in_byte[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.891026 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 115.187729 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 620.24 300 620.44 ;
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
        RECT  299.28 548 300 548.2 ;
    END
  END in_byte[2]
  PIN in_byte[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.322000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.129000 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 20.881869 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 92.646521 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 696.68 300 696.88 ;
    END
  END in_byte[3]
  PIN in_byte[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.350500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 22.374543 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 99.363554 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 604.28 300 604.48 ;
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
    ANTENNAMAXAREACAR 14.848902 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 65.004579 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 629.48 300 629.68 ;
    END
  END in_byte[5]
  PIN in_byte[6]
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
        RECT  299.28 327.08 300 327.28 ;
    END
  END in_byte[6]
  PIN in_byte[7]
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
        RECT  299.28 633.68 300 633.88 ;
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
    ANTENNAMAXAREACAR 7.815440 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 37.102934 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 672.32 300 672.52 ;
    END
  END in_cw_start
  PIN in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.669000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.190500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.654400 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 49.878252 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 681.56 300 681.76 ;
    END
  END in_sof
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.341000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.214500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.338960 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 48.458772 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 699.2 300 699.4 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.502000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.439000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 0.72 300.4 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.564900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.554000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.718000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 119.673000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.04 0.72 301.24 ;
    END
  END out_byte[1]
  PIN out_byte[2]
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
        RECT  0 301.88 0.72 302.08 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.502000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 123.939000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 13.162000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 59.409000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.68 0.72 381.88 ;
    END
  END out_byte[4]
  PIN out_byte[5]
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
        RECT  0 327.08 0.72 327.28 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.287900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 19.462000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.471500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 87.759000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  0 350.6 0.72 350.8 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.228900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.442000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.206000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 110.169000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 305.24 0.72 305.44 ;
    END
  END out_byte[7]
  PIN out_cw_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.357000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 15.286500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.16 0.72 694.36 ;
    END
  END out_cw_start
  PIN out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.477000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.326500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 693.32 0.72 693.52 ;
    END
  END out_sof
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.861000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.054500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 692.48 0.72 692.68 ;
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
    ANTENNAMAXAREACAR 2.648057 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 11.960298 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  150.14 1519.28 150.34 1520 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.057000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.436500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.967200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 2.020679 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 8.713297 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.111973 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  64.7 1519.28 64.9 1520 ;
    END
  END scan_en
  PIN scan_in[0]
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
        RECT  299.28 300.2 300 300.4 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.437000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 6.646500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.475651 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 44.573880 LAYER Metal3 ;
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
    ANTENNAMAXAREACAR 11.793719 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 54.958495 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 301.88 300 302.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.629000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.510500 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.003044 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 51.447150 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 302.72 300 302.92 ;
    END
  END scan_in[3]
  PIN scan_out[0]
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
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.271900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.362000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 1.399500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 118.809000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 304.4 0.72 304.6 ;
    END
  END scan_out[1]
  PIN scan_out[2]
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
        RECT  0 308.6 0.72 308.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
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

