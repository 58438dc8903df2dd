VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sylph_ce
  FOREIGN sylph_ce 0 0 ;
  CLASS BLOCK ;
  SIZE 225.072 BY 140.67 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.512 140.586 118.536 140.67 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 140.586 120.216 140.67 ;
    END
  END cfg_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 140.586 121.944 140.67 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 140.586 123.624 140.67 ;
    END
  END core_rst_n
  PIN crd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.048 0.084 138.072 ;
    END
  END crd_valid
  PIN est_err[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 48.624 225.072 48.648 ;
    END
  END est_err[0]
  PIN est_err[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 58.56 225.072 58.584 ;
    END
  END est_err[10]
  PIN est_err[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 59.568 225.072 59.592 ;
    END
  END est_err[11]
  PIN est_err[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 60.576 225.072 60.6 ;
    END
  END est_err[12]
  PIN est_err[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 61.536 225.072 61.56 ;
    END
  END est_err[13]
  PIN est_err[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 62.544 225.072 62.568 ;
    END
  END est_err[14]
  PIN est_err[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 63.552 225.072 63.576 ;
    END
  END est_err[15]
  PIN est_err[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 64.512 225.072 64.536 ;
    END
  END est_err[16]
  PIN est_err[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 65.52 225.072 65.544 ;
    END
  END est_err[17]
  PIN est_err[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 66.528 225.072 66.552 ;
    END
  END est_err[18]
  PIN est_err[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 67.488 225.072 67.512 ;
    END
  END est_err[19]
  PIN est_err[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 49.632 225.072 49.656 ;
    END
  END est_err[1]
  PIN est_err[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 68.496 225.072 68.52 ;
    END
  END est_err[20]
  PIN est_err[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 69.504 225.072 69.528 ;
    END
  END est_err[21]
  PIN est_err[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 70.464 225.072 70.488 ;
    END
  END est_err[22]
  PIN est_err[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 71.472 225.072 71.496 ;
    END
  END est_err[23]
  PIN est_err[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 72.48 225.072 72.504 ;
    END
  END est_err[24]
  PIN est_err[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 73.488 225.072 73.512 ;
    END
  END est_err[25]
  PIN est_err[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 74.448 225.072 74.472 ;
    END
  END est_err[26]
  PIN est_err[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 75.456 225.072 75.48 ;
    END
  END est_err[27]
  PIN est_err[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 76.464 225.072 76.488 ;
    END
  END est_err[28]
  PIN est_err[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 77.424 225.072 77.448 ;
    END
  END est_err[29]
  PIN est_err[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 50.64 225.072 50.664 ;
    END
  END est_err[2]
  PIN est_err[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 78.432 225.072 78.456 ;
    END
  END est_err[30]
  PIN est_err[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 79.44 225.072 79.464 ;
    END
  END est_err[31]
  PIN est_err[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 51.6 225.072 51.624 ;
    END
  END est_err[3]
  PIN est_err[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 52.608 225.072 52.632 ;
    END
  END est_err[4]
  PIN est_err[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 53.616 225.072 53.64 ;
    END
  END est_err[5]
  PIN est_err[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 54.624 225.072 54.648 ;
    END
  END est_err[6]
  PIN est_err[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 55.584 225.072 55.608 ;
    END
  END est_err[7]
  PIN est_err[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 56.592 225.072 56.616 ;
    END
  END est_err[8]
  PIN est_err[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 57.6 225.072 57.624 ;
    END
  END est_err[9]
  PIN est_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 80.4 225.072 80.424 ;
    END
  END est_first
  PIN est_flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 81.408 225.072 81.432 ;
    END
  END est_flag
  PIN est_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 82.416 225.072 82.44 ;
    END
  END est_i[0]
  PIN est_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 92.352 225.072 92.376 ;
    END
  END est_i[10]
  PIN est_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 93.312 225.072 93.336 ;
    END
  END est_i[11]
  PIN est_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 94.32 225.072 94.344 ;
    END
  END est_i[12]
  PIN est_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 95.328 225.072 95.352 ;
    END
  END est_i[13]
  PIN est_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 96.288 225.072 96.312 ;
    END
  END est_i[14]
  PIN est_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 97.296 225.072 97.32 ;
    END
  END est_i[15]
  PIN est_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 83.376 225.072 83.4 ;
    END
  END est_i[1]
  PIN est_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 84.384 225.072 84.408 ;
    END
  END est_i[2]
  PIN est_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 85.392 225.072 85.416 ;
    END
  END est_i[3]
  PIN est_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 86.352 225.072 86.376 ;
    END
  END est_i[4]
  PIN est_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 87.36 225.072 87.384 ;
    END
  END est_i[5]
  PIN est_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 88.368 225.072 88.392 ;
    END
  END est_i[6]
  PIN est_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 89.328 225.072 89.352 ;
    END
  END est_i[7]
  PIN est_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 90.336 225.072 90.36 ;
    END
  END est_i[8]
  PIN est_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 91.344 225.072 91.368 ;
    END
  END est_i[9]
  PIN est_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 98.304 225.072 98.328 ;
    END
  END est_last
  PIN est_port[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 99.264 225.072 99.288 ;
    END
  END est_port[0]
  PIN est_port[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 100.272 225.072 100.296 ;
    END
  END est_port[1]
  PIN est_port[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 101.28 225.072 101.304 ;
    END
  END est_port[2]
  PIN est_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 102.24 225.072 102.264 ;
    END
  END est_q[0]
  PIN est_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 112.176 225.072 112.2 ;
    END
  END est_q[10]
  PIN est_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 113.184 225.072 113.208 ;
    END
  END est_q[11]
  PIN est_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 114.192 225.072 114.216 ;
    END
  END est_q[12]
  PIN est_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 115.152 225.072 115.176 ;
    END
  END est_q[13]
  PIN est_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 116.16 225.072 116.184 ;
    END
  END est_q[14]
  PIN est_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 117.168 225.072 117.192 ;
    END
  END est_q[15]
  PIN est_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 103.248 225.072 103.272 ;
    END
  END est_q[1]
  PIN est_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 104.256 225.072 104.28 ;
    END
  END est_q[2]
  PIN est_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 105.216 225.072 105.24 ;
    END
  END est_q[3]
  PIN est_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 106.224 225.072 106.248 ;
    END
  END est_q[4]
  PIN est_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 107.232 225.072 107.256 ;
    END
  END est_q[5]
  PIN est_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 108.192 225.072 108.216 ;
    END
  END est_q[6]
  PIN est_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 109.2 225.072 109.224 ;
    END
  END est_q[7]
  PIN est_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 110.208 225.072 110.232 ;
    END
  END est_q[8]
  PIN est_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 111.216 225.072 111.24 ;
    END
  END est_q[9]
  PIN est_rb[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 118.128 225.072 118.152 ;
    END
  END est_rb[0]
  PIN est_rb[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 119.136 225.072 119.16 ;
    END
  END est_rb[1]
  PIN est_rb[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 120.144 225.072 120.168 ;
    END
  END est_rb[2]
  PIN est_rb[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 121.104 225.072 121.128 ;
    END
  END est_rb[3]
  PIN est_rb[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 122.112 225.072 122.136 ;
    END
  END est_rb[4]
  PIN est_rb[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 123.12 225.072 123.144 ;
    END
  END est_rb[5]
  PIN est_rb[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 124.08 225.072 124.104 ;
    END
  END est_rb[6]
  PIN est_rb[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 125.088 225.072 125.112 ;
    END
  END est_rb[7]
  PIN est_rb[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 126.096 225.072 126.12 ;
    END
  END est_rb[8]
  PIN est_re[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 127.104 225.072 127.128 ;
    END
  END est_re[0]
  PIN est_re[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 128.064 225.072 128.088 ;
    END
  END est_re[1]
  PIN est_re[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 129.072 225.072 129.096 ;
    END
  END est_re[2]
  PIN est_re[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 130.08 225.072 130.104 ;
    END
  END est_re[3]
  PIN est_sym[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 131.04 225.072 131.064 ;
    END
  END est_sym[0]
  PIN est_sym[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 132.048 225.072 132.072 ;
    END
  END est_sym[1]
  PIN est_sym[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 133.056 225.072 133.08 ;
    END
  END est_sym[2]
  PIN est_sym[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 134.016 225.072 134.04 ;
    END
  END est_sym[3]
  PIN est_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 135.024 225.072 135.048 ;
    END
  END est_valid
  PIN est_win[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 136.032 225.072 136.056 ;
    END
  END est_win[0]
  PIN est_win[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 136.992 225.072 137.016 ;
    END
  END est_win[1]
  PIN est_win[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  224.988 138 225.072 138.024 ;
    END
  END est_win[2]
  PIN pil_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.624 0.084 90.648 ;
    END
  END pil_first
  PIN pil_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.536 0.084 91.56 ;
    END
  END pil_i[0]
  PIN pil_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.656 0.084 100.68 ;
    END
  END pil_i[10]
  PIN pil_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.568 0.084 101.592 ;
    END
  END pil_i[11]
  PIN pil_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.448 0.084 92.472 ;
    END
  END pil_i[1]
  PIN pil_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.36 0.084 93.384 ;
    END
  END pil_i[2]
  PIN pil_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.272 0.084 94.296 ;
    END
  END pil_i[3]
  PIN pil_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.184 0.084 95.208 ;
    END
  END pil_i[4]
  PIN pil_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.096 0.084 96.12 ;
    END
  END pil_i[5]
  PIN pil_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.008 0.084 97.032 ;
    END
  END pil_i[6]
  PIN pil_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.92 0.084 97.944 ;
    END
  END pil_i[7]
  PIN pil_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.832 0.084 98.856 ;
    END
  END pil_i[8]
  PIN pil_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.744 0.084 99.768 ;
    END
  END pil_i[9]
  PIN pil_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.48 0.084 102.504 ;
    END
  END pil_last
  PIN pil_nrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.392 0.084 103.416 ;
    END
  END pil_nrb[0]
  PIN pil_nrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.304 0.084 104.328 ;
    END
  END pil_nrb[1]
  PIN pil_nrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.216 0.084 105.24 ;
    END
  END pil_nrb[2]
  PIN pil_nrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.128 0.084 106.152 ;
    END
  END pil_nrb[3]
  PIN pil_nrb[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.04 0.084 107.064 ;
    END
  END pil_nrb[4]
  PIN pil_nrb[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.952 0.084 107.976 ;
    END
  END pil_nrb[5]
  PIN pil_nrb[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.864 0.084 108.888 ;
    END
  END pil_nrb[6]
  PIN pil_nrb[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.776 0.084 109.8 ;
    END
  END pil_nrb[7]
  PIN pil_nrb[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.688 0.084 110.712 ;
    END
  END pil_nrb[8]
  PIN pil_port[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.6 0.084 111.624 ;
    END
  END pil_port[0]
  PIN pil_port[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.512 0.084 112.536 ;
    END
  END pil_port[1]
  PIN pil_port[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.424 0.084 113.448 ;
    END
  END pil_port[2]
  PIN pil_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.336 0.084 114.36 ;
    END
  END pil_q[0]
  PIN pil_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.456 0.084 123.48 ;
    END
  END pil_q[10]
  PIN pil_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.368 0.084 124.392 ;
    END
  END pil_q[11]
  PIN pil_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.248 0.084 115.272 ;
    END
  END pil_q[1]
  PIN pil_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.16 0.084 116.184 ;
    END
  END pil_q[2]
  PIN pil_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.072 0.084 117.096 ;
    END
  END pil_q[3]
  PIN pil_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.984 0.084 118.008 ;
    END
  END pil_q[4]
  PIN pil_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.896 0.084 118.92 ;
    END
  END pil_q[5]
  PIN pil_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.808 0.084 119.832 ;
    END
  END pil_q[6]
  PIN pil_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.72 0.084 120.744 ;
    END
  END pil_q[7]
  PIN pil_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.632 0.084 121.656 ;
    END
  END pil_q[8]
  PIN pil_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.544 0.084 122.568 ;
    END
  END pil_q[9]
  PIN pil_rb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.28 0.084 125.304 ;
    END
  END pil_rb[0]
  PIN pil_rb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.192 0.084 126.216 ;
    END
  END pil_rb[1]
  PIN pil_rb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.104 0.084 127.128 ;
    END
  END pil_rb[2]
  PIN pil_rb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.016 0.084 128.04 ;
    END
  END pil_rb[3]
  PIN pil_rb[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.928 0.084 128.952 ;
    END
  END pil_rb[4]
  PIN pil_rb[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.84 0.084 129.864 ;
    END
  END pil_rb[5]
  PIN pil_rb[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.752 0.084 130.776 ;
    END
  END pil_rb[6]
  PIN pil_rb[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.664 0.084 131.688 ;
    END
  END pil_rb[7]
  PIN pil_rb[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.576 0.084 132.6 ;
    END
  END pil_rb[8]
  PIN pil_sym[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.488 0.084 133.512 ;
    END
  END pil_sym[0]
  PIN pil_sym[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.4 0.084 134.424 ;
    END
  END pil_sym[1]
  PIN pil_sym[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.312 0.084 135.336 ;
    END
  END pil_sym[2]
  PIN pil_sym[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.224 0.084 136.248 ;
    END
  END pil_sym[3]
  PIN pil_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.136 0.084 137.16 ;
    END
  END pil_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.328 140.586 125.352 140.67 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.896 140.586 46.92 140.67 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 140.586 48.648 140.67 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.304 140.586 50.328 140.67 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 140.586 52.056 140.67 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.712 140.586 53.736 140.67 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 140.586 55.464 140.67 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 140.586 57.144 140.67 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 140.586 58.872 140.67 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.008 140.586 127.032 140.67 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.048 140.586 144.072 140.67 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.776 140.586 145.8 140.67 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.456 140.586 147.48 140.67 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.184 140.586 149.208 140.67 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.864 140.586 150.888 140.67 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.592 140.586 152.616 140.67 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 140.586 154.296 140.67 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 140.586 156.024 140.67 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.68 140.586 157.704 140.67 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.408 140.586 159.432 140.67 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 140.586 128.76 140.67 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.088 140.586 161.112 140.67 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 140.586 162.84 140.67 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.496 140.586 164.52 140.67 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.224 140.586 166.248 140.67 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.904 140.586 167.928 140.67 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 140.586 169.656 140.67 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.312 140.586 171.336 140.67 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.04 140.586 173.064 140.67 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.72 140.586 174.744 140.67 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.448 140.586 176.472 140.67 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.416 140.586 130.44 140.67 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.128 140.586 178.152 140.67 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.856 140.586 179.88 140.67 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.144 140.586 132.168 140.67 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 140.586 133.848 140.67 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.552 140.586 135.576 140.67 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.232 140.586 137.256 140.67 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.96 140.586 138.984 140.67 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 140.586 140.664 140.67 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 140.586 142.392 140.67 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.528 140.586 60.552 140.67 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.256 140.586 62.28 140.67 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 140.586 79.32 140.67 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.976 140.586 81 140.67 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 140.586 82.728 140.67 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 140.586 84.408 140.67 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 140.586 86.136 140.67 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.792 140.586 87.816 140.67 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.52 140.586 89.544 140.67 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.2 140.586 91.224 140.67 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.928 140.586 92.952 140.67 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 140.586 94.632 140.67 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 140.586 63.96 140.67 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 140.586 96.36 140.67 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 140.586 98.04 140.67 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 140.586 99.768 140.67 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 140.586 101.448 140.67 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.152 140.586 103.176 140.67 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 140.586 104.856 140.67 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 140.586 106.584 140.67 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 140.586 108.264 140.67 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.968 140.586 109.992 140.67 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 140.586 111.672 140.67 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.664 140.586 65.688 140.67 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.376 140.586 113.4 140.67 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.104 140.586 115.128 140.67 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 140.586 67.368 140.67 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.072 140.586 69.096 140.67 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.752 140.586 70.776 140.67 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.48 140.586 72.504 140.67 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.16 140.586 74.184 140.67 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 140.586 75.912 140.67 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 140.586 77.592 140.67 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.784 140.586 116.808 140.67 ;
    END
  END reg_write
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.216 140.586 45.24 140.67 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 140.586 4.344 140.67 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 140.586 21.384 140.67 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 140.586 23.064 140.67 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 140.586 24.792 140.67 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 140.586 26.472 140.67 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 140.586 28.2 140.67 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.856 140.586 29.88 140.67 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 140.586 31.608 140.67 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 140.586 33.288 140.67 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 140.586 35.016 140.67 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 140.586 36.696 140.67 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 140.586 6.024 140.67 ;
    END
  END scan_in[1]
  PIN scan_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 140.586 38.424 140.67 ;
    END
  END scan_in[20]
  PIN scan_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.08 140.586 40.104 140.67 ;
    END
  END scan_in[21]
  PIN scan_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 140.586 41.832 140.67 ;
    END
  END scan_in[22]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 140.586 43.512 140.67 ;
    END
  END scan_in[23]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.728 140.586 7.752 140.67 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.408 140.586 9.432 140.67 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 140.586 11.16 140.67 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 140.586 12.84 140.67 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.544 140.586 14.568 140.67 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.224 140.586 16.248 140.67 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 140.586 17.976 140.67 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.632 140.586 19.656 140.67 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.536 140.586 181.56 140.67 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.576 140.586 198.6 140.67 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.304 140.586 200.328 140.67 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.984 140.586 202.008 140.67 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.712 140.586 203.736 140.67 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.392 140.586 205.416 140.67 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.12 140.586 207.144 140.67 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.8 140.586 208.824 140.67 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.528 140.586 210.552 140.67 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.208 140.586 212.232 140.67 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.936 140.586 213.96 140.67 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.264 140.586 183.288 140.67 ;
    END
  END scan_out[1]
  PIN scan_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.616 140.586 215.64 140.67 ;
    END
  END scan_out[20]
  PIN scan_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.344 140.586 217.368 140.67 ;
    END
  END scan_out[21]
  PIN scan_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.024 140.586 219.048 140.67 ;
    END
  END scan_out[22]
  PIN scan_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.752 140.586 220.776 140.67 ;
    END
  END scan_out[23]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.944 140.586 184.968 140.67 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.672 140.586 186.696 140.67 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.352 140.586 188.376 140.67 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.08 140.586 190.104 140.67 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.76 140.586 191.784 140.67 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.488 140.586 193.512 140.67 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.168 140.586 195.192 140.67 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.896 140.586 196.92 140.67 ;
    END
  END scan_out[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  219.636 2.151 221.236 138.519 ;
        RECT  210.996 2.151 212.596 138.519 ;
        RECT  202.356 2.151 203.956 138.519 ;
        RECT  193.716 2.151 195.316 138.519 ;
        RECT  185.076 2.151 186.676 138.519 ;
        RECT  176.436 2.151 178.036 138.519 ;
        RECT  167.796 2.151 169.396 138.519 ;
        RECT  159.156 2.151 160.756 138.519 ;
        RECT  150.516 2.151 152.116 138.519 ;
        RECT  141.876 2.151 143.476 138.519 ;
        RECT  133.236 2.151 134.836 138.519 ;
        RECT  124.596 2.151 126.196 138.519 ;
        RECT  115.956 2.151 117.556 138.519 ;
        RECT  107.316 2.151 108.916 138.519 ;
        RECT  98.676 2.151 100.276 138.519 ;
        RECT  90.036 2.151 91.636 138.519 ;
        RECT  81.396 2.151 82.996 138.519 ;
        RECT  72.756 2.151 74.356 138.519 ;
        RECT  64.116 2.151 65.716 138.519 ;
        RECT  55.476 2.151 57.076 138.519 ;
        RECT  46.836 2.151 48.436 138.519 ;
        RECT  38.196 2.151 39.796 138.519 ;
        RECT  29.556 2.151 31.156 138.519 ;
        RECT  20.916 2.151 22.516 138.519 ;
        RECT  12.276 2.151 13.876 138.519 ;
        RECT  3.636 2.151 5.236 138.519 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  215.316 2.151 216.916 138.519 ;
        RECT  206.676 2.151 208.276 138.519 ;
        RECT  198.036 2.151 199.636 138.519 ;
        RECT  189.396 2.151 190.996 138.519 ;
        RECT  180.756 2.151 182.356 138.519 ;
        RECT  172.116 2.151 173.716 138.519 ;
        RECT  163.476 2.151 165.076 138.519 ;
        RECT  154.836 2.151 156.436 138.519 ;
        RECT  146.196 2.151 147.796 138.519 ;
        RECT  137.556 2.151 139.156 138.519 ;
        RECT  128.916 2.151 130.516 138.519 ;
        RECT  120.276 2.151 121.876 138.519 ;
        RECT  111.636 2.151 113.236 138.519 ;
        RECT  102.996 2.151 104.596 138.519 ;
        RECT  94.356 2.151 95.956 138.519 ;
        RECT  85.716 2.151 87.316 138.519 ;
        RECT  77.076 2.151 78.676 138.519 ;
        RECT  68.436 2.151 70.036 138.519 ;
        RECT  59.796 2.151 61.396 138.519 ;
        RECT  51.156 2.151 52.756 138.519 ;
        RECT  42.516 2.151 44.116 138.519 ;
        RECT  33.876 2.151 35.476 138.519 ;
        RECT  25.236 2.151 26.836 138.519 ;
        RECT  16.596 2.151 18.196 138.519 ;
        RECT  7.956 2.151 9.556 138.519 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER LVTP ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER RVTN ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER RVTP ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER SLVTN ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER SLVTP ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M1 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M2 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M3 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M4 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M5 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M6 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M7 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M8 ;
     RECT  0 0.256 225.072 140.67 ;
    LAYER M9 ;
     RECT  0 0.256 225.072 140.67 ;
  END
END sylph_ce
END LIBRARY
