# Written by write_abstract_lef in flow/tile/views.tcl (make tile-views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hpg_tile
  FOREIGN hpg_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 77.76 BY 38.88 ;
  PIN casc_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.2 ;
    END
  END casc_in_data[0]
  PIN casc_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.624 0 12.648 0.2 ;
    END
  END casc_in_data[10]
  PIN casc_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 0 13.656 0.2 ;
    END
  END casc_in_data[11]
  PIN casc_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 0 14.808 0.2 ;
    END
  END casc_in_data[12]
  PIN casc_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 0 15.672 0.2 ;
    END
  END casc_in_data[13]
  PIN casc_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 0 16.68 0.2 ;
    END
  END casc_in_data[14]
  PIN casc_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 0 17.688 0.2 ;
    END
  END casc_in_data[15]
  PIN casc_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 0 18.696 0.2 ;
    END
  END casc_in_data[16]
  PIN casc_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 0 19.704 0.2 ;
    END
  END casc_in_data[17]
  PIN casc_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 0 20.712 0.2 ;
    END
  END casc_in_data[18]
  PIN casc_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 0 21.72 0.2 ;
    END
  END casc_in_data[19]
  PIN casc_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.504 0 3.528 0.2 ;
    END
  END casc_in_data[1]
  PIN casc_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 0 22.968 0.2 ;
    END
  END casc_in_data[20]
  PIN casc_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 0 23.736 0.2 ;
    END
  END casc_in_data[21]
  PIN casc_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 0 24.744 0.2 ;
    END
  END casc_in_data[22]
  PIN casc_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 0 25.752 0.2 ;
    END
  END casc_in_data[23]
  PIN casc_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 0 26.76 0.2 ;
    END
  END casc_in_data[24]
  PIN casc_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 0 27.672 0.2 ;
    END
  END casc_in_data[25]
  PIN casc_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 0 28.776 0.2 ;
    END
  END casc_in_data[26]
  PIN casc_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 0 29.832 0.2 ;
    END
  END casc_in_data[27]
  PIN casc_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.2 ;
    END
  END casc_in_data[28]
  PIN casc_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.2 ;
    END
  END casc_in_data[29]
  PIN casc_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.2 ;
    END
  END casc_in_data[2]
  PIN casc_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 0 32.856 0.2 ;
    END
  END casc_in_data[30]
  PIN casc_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 0 33.864 0.2 ;
    END
  END casc_in_data[31]
  PIN casc_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 0 34.872 0.2 ;
    END
  END casc_in_data[32]
  PIN casc_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 0 35.88 0.2 ;
    END
  END casc_in_data[33]
  PIN casc_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 0 36.888 0.2 ;
    END
  END casc_in_data[34]
  PIN casc_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 0 37.896 0.2 ;
    END
  END casc_in_data[35]
  PIN casc_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 0 39.144 0.2 ;
    END
  END casc_in_data[36]
  PIN casc_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 0 39.912 0.2 ;
    END
  END casc_in_data[37]
  PIN casc_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 0 40.92 0.2 ;
    END
  END casc_in_data[38]
  PIN casc_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.2 ;
    END
  END casc_in_data[39]
  PIN casc_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 0 5.544 0.2 ;
    END
  END casc_in_data[3]
  PIN casc_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 0 42.936 0.2 ;
    END
  END casc_in_data[40]
  PIN casc_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.2 ;
    END
  END casc_in_data[41]
  PIN casc_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 0 44.952 0.2 ;
    END
  END casc_in_data[42]
  PIN casc_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.936 0 45.96 0.2 ;
    END
  END casc_in_data[43]
  PIN casc_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 0 46.968 0.2 ;
    END
  END casc_in_data[44]
  PIN casc_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 0 47.976 0.2 ;
    END
  END casc_in_data[45]
  PIN casc_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 0 48.984 0.2 ;
    END
  END casc_in_data[46]
  PIN casc_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.2 ;
    END
  END casc_in_data[47]
  PIN casc_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.024 0 51.048 0.2 ;
    END
  END casc_in_data[48]
  PIN casc_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 0 52.056 0.2 ;
    END
  END casc_in_data[49]
  PIN casc_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 0 6.744 0.2 ;
    END
  END casc_in_data[4]
  PIN casc_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.04 0 53.064 0.2 ;
    END
  END casc_in_data[50]
  PIN casc_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 0 54.072 0.2 ;
    END
  END casc_in_data[51]
  PIN casc_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 0 55.368 0.2 ;
    END
  END casc_in_data[52]
  PIN casc_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.064 0 56.088 0.2 ;
    END
  END casc_in_data[53]
  PIN casc_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 0 57.096 0.2 ;
    END
  END casc_in_data[54]
  PIN casc_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 0 58.104 0.2 ;
    END
  END casc_in_data[55]
  PIN casc_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.088 0 59.112 0.2 ;
    END
  END casc_in_data[56]
  PIN casc_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.2 ;
    END
  END casc_in_data[57]
  PIN casc_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 0 61.128 0.2 ;
    END
  END casc_in_data[58]
  PIN casc_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 0 62.136 0.2 ;
    END
  END casc_in_data[59]
  PIN casc_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.536 0 7.56 0.2 ;
    END
  END casc_in_data[5]
  PIN casc_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 0 63 0.2 ;
    END
  END casc_in_data[60]
  PIN casc_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 0 64.152 0.2 ;
    END
  END casc_in_data[61]
  PIN casc_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.136 0 65.16 0.2 ;
    END
  END casc_in_data[62]
  PIN casc_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.144 0 66.168 0.2 ;
    END
  END casc_in_data[63]
  PIN casc_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.152 0 67.176 0.2 ;
    END
  END casc_in_data[64]
  PIN casc_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 0 68.184 0.2 ;
    END
  END casc_in_data[65]
  PIN casc_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.168 0 69.192 0.2 ;
    END
  END casc_in_data[66]
  PIN casc_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.224 0 70.248 0.2 ;
    END
  END casc_in_data[67]
  PIN casc_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 0 71.544 0.2 ;
    END
  END casc_in_data[68]
  PIN casc_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.24 0 72.264 0.2 ;
    END
  END casc_in_data[69]
  PIN casc_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.544 0 8.568 0.2 ;
    END
  END casc_in_data[6]
  PIN casc_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 0 73.272 0.2 ;
    END
  END casc_in_data[70]
  PIN casc_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 0 74.28 0.2 ;
    END
  END casc_in_data[71]
  PIN casc_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 0 9.624 0.2 ;
    END
  END casc_in_data[7]
  PIN casc_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.608 0 10.632 0.2 ;
    END
  END casc_in_data[8]
  PIN casc_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 0 11.496 0.2 ;
    END
  END casc_in_data[9]
  PIN casc_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 0 75.288 0.2 ;
    END
  END casc_in_valid
  PIN casc_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 38.68 2.52 38.88 ;
    END
  END casc_out_data[0]
  PIN casc_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.624 38.68 12.648 38.88 ;
    END
  END casc_out_data[10]
  PIN casc_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 38.68 13.656 38.88 ;
    END
  END casc_out_data[11]
  PIN casc_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 38.68 14.808 38.88 ;
    END
  END casc_out_data[12]
  PIN casc_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 38.68 15.672 38.88 ;
    END
  END casc_out_data[13]
  PIN casc_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 38.68 16.68 38.88 ;
    END
  END casc_out_data[14]
  PIN casc_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 38.68 17.688 38.88 ;
    END
  END casc_out_data[15]
  PIN casc_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 38.68 18.696 38.88 ;
    END
  END casc_out_data[16]
  PIN casc_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 38.68 19.704 38.88 ;
    END
  END casc_out_data[17]
  PIN casc_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 38.68 20.712 38.88 ;
    END
  END casc_out_data[18]
  PIN casc_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 38.68 21.72 38.88 ;
    END
  END casc_out_data[19]
  PIN casc_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.504 38.68 3.528 38.88 ;
    END
  END casc_out_data[1]
  PIN casc_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 38.68 22.968 38.88 ;
    END
  END casc_out_data[20]
  PIN casc_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 38.68 23.736 38.88 ;
    END
  END casc_out_data[21]
  PIN casc_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 38.68 24.744 38.88 ;
    END
  END casc_out_data[22]
  PIN casc_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 38.68 25.752 38.88 ;
    END
  END casc_out_data[23]
  PIN casc_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 38.68 26.76 38.88 ;
    END
  END casc_out_data[24]
  PIN casc_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 38.68 27.672 38.88 ;
    END
  END casc_out_data[25]
  PIN casc_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 38.68 28.776 38.88 ;
    END
  END casc_out_data[26]
  PIN casc_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 38.68 29.832 38.88 ;
    END
  END casc_out_data[27]
  PIN casc_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 38.68 30.84 38.88 ;
    END
  END casc_out_data[28]
  PIN casc_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 38.68 31.848 38.88 ;
    END
  END casc_out_data[29]
  PIN casc_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 38.68 4.536 38.88 ;
    END
  END casc_out_data[2]
  PIN casc_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 38.68 32.856 38.88 ;
    END
  END casc_out_data[30]
  PIN casc_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 38.68 33.864 38.88 ;
    END
  END casc_out_data[31]
  PIN casc_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.848 38.68 34.872 38.88 ;
    END
  END casc_out_data[32]
  PIN casc_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 38.68 35.88 38.88 ;
    END
  END casc_out_data[33]
  PIN casc_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 38.68 36.888 38.88 ;
    END
  END casc_out_data[34]
  PIN casc_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 38.68 37.896 38.88 ;
    END
  END casc_out_data[35]
  PIN casc_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 38.68 39.144 38.88 ;
    END
  END casc_out_data[36]
  PIN casc_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 38.68 39.912 38.88 ;
    END
  END casc_out_data[37]
  PIN casc_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 38.68 40.92 38.88 ;
    END
  END casc_out_data[38]
  PIN casc_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 38.68 41.928 38.88 ;
    END
  END casc_out_data[39]
  PIN casc_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 38.68 5.544 38.88 ;
    END
  END casc_out_data[3]
  PIN casc_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 38.68 42.936 38.88 ;
    END
  END casc_out_data[40]
  PIN casc_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 38.68 43.56 38.88 ;
    END
  END casc_out_data[41]
  PIN casc_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.928 38.68 44.952 38.88 ;
    END
  END casc_out_data[42]
  PIN casc_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.936 38.68 45.96 38.88 ;
    END
  END casc_out_data[43]
  PIN casc_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 38.68 46.968 38.88 ;
    END
  END casc_out_data[44]
  PIN casc_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 38.68 47.976 38.88 ;
    END
  END casc_out_data[45]
  PIN casc_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.96 38.68 48.984 38.88 ;
    END
  END casc_out_data[46]
  PIN casc_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 38.68 50.04 38.88 ;
    END
  END casc_out_data[47]
  PIN casc_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.024 38.68 51.048 38.88 ;
    END
  END casc_out_data[48]
  PIN casc_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.032 38.68 52.056 38.88 ;
    END
  END casc_out_data[49]
  PIN casc_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 38.68 6.744 38.88 ;
    END
  END casc_out_data[4]
  PIN casc_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.04 38.68 53.064 38.88 ;
    END
  END casc_out_data[50]
  PIN casc_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 38.68 54.072 38.88 ;
    END
  END casc_out_data[51]
  PIN casc_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 38.68 55.368 38.88 ;
    END
  END casc_out_data[52]
  PIN casc_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.064 38.68 56.088 38.88 ;
    END
  END casc_out_data[53]
  PIN casc_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 38.68 57.096 38.88 ;
    END
  END casc_out_data[54]
  PIN casc_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 38.68 58.104 38.88 ;
    END
  END casc_out_data[55]
  PIN casc_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.088 38.68 59.112 38.88 ;
    END
  END casc_out_data[56]
  PIN casc_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 38.68 60.072 38.88 ;
    END
  END casc_out_data[57]
  PIN casc_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.104 38.68 61.128 38.88 ;
    END
  END casc_out_data[58]
  PIN casc_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 38.68 62.136 38.88 ;
    END
  END casc_out_data[59]
  PIN casc_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.536 38.68 7.56 38.88 ;
    END
  END casc_out_data[5]
  PIN casc_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 38.68 63 38.88 ;
    END
  END casc_out_data[60]
  PIN casc_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.128 38.68 64.152 38.88 ;
    END
  END casc_out_data[61]
  PIN casc_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.136 38.68 65.16 38.88 ;
    END
  END casc_out_data[62]
  PIN casc_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.144 38.68 66.168 38.88 ;
    END
  END casc_out_data[63]
  PIN casc_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.152 38.68 67.176 38.88 ;
    END
  END casc_out_data[64]
  PIN casc_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 38.68 68.184 38.88 ;
    END
  END casc_out_data[65]
  PIN casc_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.168 38.68 69.192 38.88 ;
    END
  END casc_out_data[66]
  PIN casc_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.224 38.68 70.248 38.88 ;
    END
  END casc_out_data[67]
  PIN casc_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 38.68 71.544 38.88 ;
    END
  END casc_out_data[68]
  PIN casc_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.24 38.68 72.264 38.88 ;
    END
  END casc_out_data[69]
  PIN casc_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.544 38.68 8.568 38.88 ;
    END
  END casc_out_data[6]
  PIN casc_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 38.68 73.272 38.88 ;
    END
  END casc_out_data[70]
  PIN casc_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 38.68 74.28 38.88 ;
    END
  END casc_out_data[71]
  PIN casc_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 38.68 9.624 38.88 ;
    END
  END casc_out_data[7]
  PIN casc_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.608 38.68 10.632 38.88 ;
    END
  END casc_out_data[8]
  PIN casc_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 38.68 11.496 38.88 ;
    END
  END casc_out_data[9]
  PIN casc_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 38.68 75.288 38.88 ;
    END
  END casc_out_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.44 0.2 19.464 ;
    END
  END clk
  PIN drive_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 13.44 77.76 13.464 ;
    END
  END drive_code[0]
  PIN drive_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 15.456 77.76 15.48 ;
    END
  END drive_code[1]
  PIN drive_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 17.424 77.76 17.448 ;
    END
  END drive_code[2]
  PIN drive_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 19.44 77.76 19.464 ;
    END
  END drive_code[3]
  PIN drive_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 21.456 77.76 21.48 ;
    END
  END drive_code[4]
  PIN drive_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 23.424 77.76 23.448 ;
    END
  END drive_code[5]
  PIN drive_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  77.56 25.44 77.76 25.464 ;
    END
  END drive_valid
  PIN elem_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.944 0.2 34.968 ;
    END
  END elem_first
  PIN elem_r[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.096 0.2 24.12 ;
    END
  END elem_r[0]
  PIN elem_r[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.824 0.2 31.848 ;
    END
  END elem_r[10]
  PIN elem_r[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.64 0.2 32.664 ;
    END
  END elem_r[11]
  PIN elem_r[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.408 0.2 33.432 ;
    END
  END elem_r[12]
  PIN elem_r[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.864 0.2 24.888 ;
    END
  END elem_r[1]
  PIN elem_r[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.2 25.656 ;
    END
  END elem_r[2]
  PIN elem_r[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.4 0.2 26.424 ;
    END
  END elem_r[3]
  PIN elem_r[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.2 27.192 ;
    END
  END elem_r[4]
  PIN elem_r[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.984 0.2 28.008 ;
    END
  END elem_r[5]
  PIN elem_r[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.752 0.2 28.776 ;
    END
  END elem_r[6]
  PIN elem_r[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.52 0.2 29.544 ;
    END
  END elem_r[7]
  PIN elem_r[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.288 0.2 30.312 ;
    END
  END elem_r[8]
  PIN elem_r[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.056 0.2 31.08 ;
    END
  END elem_r[9]
  PIN elem_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.176 0.2 34.2 ;
    END
  END elem_valid
  PIN elem_x[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.168 0.2 3.192 ;
    END
  END elem_x[0]
  PIN elem_x[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.896 0.2 10.92 ;
    END
  END elem_x[10]
  PIN elem_x[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.712 0.2 11.736 ;
    END
  END elem_x[11]
  PIN elem_x[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.48 0.2 12.504 ;
    END
  END elem_x[12]
  PIN elem_x[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.936 0.2 3.96 ;
    END
  END elem_x[1]
  PIN elem_x[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.2 4.728 ;
    END
  END elem_x[2]
  PIN elem_x[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.472 0.2 5.496 ;
    END
  END elem_x[3]
  PIN elem_x[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.24 0.2 6.264 ;
    END
  END elem_x[4]
  PIN elem_x[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.056 0.2 7.08 ;
    END
  END elem_x[5]
  PIN elem_x[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.824 0.2 7.848 ;
    END
  END elem_x[6]
  PIN elem_x[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.592 0.2 8.616 ;
    END
  END elem_x[7]
  PIN elem_x[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.36 0.2 9.384 ;
    END
  END elem_x[8]
  PIN elem_x[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.128 0.2 10.152 ;
    END
  END elem_x[9]
  PIN elem_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.248 0.2 13.272 ;
    END
  END elem_y[0]
  PIN elem_y[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.744 0.2 21.768 ;
    END
  END elem_y[10]
  PIN elem_y[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.56 0.2 22.584 ;
    END
  END elem_y[11]
  PIN elem_y[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.2 23.352 ;
    END
  END elem_y[12]
  PIN elem_y[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.016 0.2 14.04 ;
    END
  END elem_y[1]
  PIN elem_y[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.784 0.2 14.808 ;
    END
  END elem_y[2]
  PIN elem_y[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.552 0.2 15.576 ;
    END
  END elem_y[3]
  PIN elem_y[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.2 16.344 ;
    END
  END elem_y[4]
  PIN elem_y[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.2 17.16 ;
    END
  END elem_y[5]
  PIN elem_y[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.904 0.2 17.928 ;
    END
  END elem_y[6]
  PIN elem_y[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.672 0.2 18.696 ;
    END
  END elem_y[7]
  PIN elem_y[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.208 0.2 20.232 ;
    END
  END elem_y[8]
  PIN elem_y[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.976 0.2 21 ;
    END
  END elem_y[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.712 0.2 35.736 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.48 0.2 36.504 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 0 4.872 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 0 14.616 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 0 24.312 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.032 0 34.056 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 0 53.496 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 0 63.192 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 0 72.936 0.2 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 38.68 4.872 38.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 38.68 14.616 38.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 38.68 24.312 38.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.032 38.68 34.056 38.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 38.68 43.752 38.88 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 38.68 53.496 38.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 38.68 63.192 38.88 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 38.68 72.936 38.88 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 33.309 77.22 33.597 ;
        RECT  0.54 27.909 77.22 28.197 ;
        RECT  0.54 22.509 77.22 22.797 ;
        RECT  0.54 17.109 77.22 17.397 ;
        RECT  0.54 11.709 77.22 11.997 ;
        RECT  0.54 6.309 77.22 6.597 ;
        RECT  0.54 0.909 77.22 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 33.693 77.22 33.981 ;
        RECT  0.54 28.293 77.22 28.581 ;
        RECT  0.54 22.893 77.22 23.181 ;
        RECT  0.54 17.493 77.22 17.781 ;
        RECT  0.54 12.093 77.22 12.381 ;
        RECT  0.54 6.693 77.22 6.981 ;
        RECT  0.54 1.293 77.22 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 77.76 38.88 ;
    LAYER LVTP ;
     RECT  0 0 77.76 38.88 ;
    LAYER RVTN ;
     RECT  0 0 77.76 38.88 ;
    LAYER RVTP ;
     RECT  0 0 77.76 38.88 ;
    LAYER SLVTN ;
     RECT  0 0 77.76 38.88 ;
    LAYER SLVTP ;
     RECT  0 0 77.76 38.88 ;
    LAYER M1 ;
     RECT  0 0 77.76 38.88 ;
    LAYER M2 ;
     RECT  0 0 77.76 38.88 ;
    LAYER M3 ;
     RECT  0 0 77.76 38.88 ;
    LAYER M4 ;
     RECT  0 0 77.76 38.88 ;
    LAYER M5 ;
     RECT  0 0 77.76 38.88 ;
    LAYER M6 ;
     RECT  0 0 77.76 38.88 ;
  END
END hpg_tile
END LIBRARY
