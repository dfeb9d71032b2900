# Onawa-PIC abstract, written by flow/views.tcl (make views)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO onawa_pic
  FOREIGN onawa_pic 0 0 ;
  CLASS BLOCK ;
  SIZE 366.12 BY 122.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.536 0.192 103.56 ;
    END
  END clk
  PIN m_pix_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.16 0 98.184 0.192 ;
    END
  END m_pix_tdata[0]
  PIN m_pix_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 0 119.16 0.192 ;
    END
  END m_pix_tdata[10]
  PIN m_pix_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.2 0 121.224 0.192 ;
    END
  END m_pix_tdata[11]
  PIN m_pix_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 0 123.336 0.192 ;
    END
  END m_pix_tdata[12]
  PIN m_pix_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.424 0 125.448 0.192 ;
    END
  END m_pix_tdata[13]
  PIN m_pix_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 0 127.512 0.192 ;
    END
  END m_pix_tdata[14]
  PIN m_pix_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.6 0 129.624 0.192 ;
    END
  END m_pix_tdata[15]
  PIN m_pix_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.712 0 131.736 0.192 ;
    END
  END m_pix_tdata[16]
  PIN m_pix_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.776 0 133.8 0.192 ;
    END
  END m_pix_tdata[17]
  PIN m_pix_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.888 0 135.912 0.192 ;
    END
  END m_pix_tdata[18]
  PIN m_pix_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138 0 138.024 0.192 ;
    END
  END m_pix_tdata[19]
  PIN m_pix_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.272 0 100.296 0.192 ;
    END
  END m_pix_tdata[1]
  PIN m_pix_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 0 140.088 0.192 ;
    END
  END m_pix_tdata[20]
  PIN m_pix_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.192 ;
    END
  END m_pix_tdata[21]
  PIN m_pix_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 0 144.312 0.192 ;
    END
  END m_pix_tdata[22]
  PIN m_pix_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.352 0 146.376 0.192 ;
    END
  END m_pix_tdata[23]
  PIN m_pix_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.464 0 148.488 0.192 ;
    END
  END m_pix_tdata[24]
  PIN m_pix_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.576 0 150.6 0.192 ;
    END
  END m_pix_tdata[25]
  PIN m_pix_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 0 152.664 0.192 ;
    END
  END m_pix_tdata[26]
  PIN m_pix_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.752 0 154.776 0.192 ;
    END
  END m_pix_tdata[27]
  PIN m_pix_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.864 0 156.888 0.192 ;
    END
  END m_pix_tdata[28]
  PIN m_pix_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.928 0 158.952 0.192 ;
    END
  END m_pix_tdata[29]
  PIN m_pix_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 0 102.36 0.192 ;
    END
  END m_pix_tdata[2]
  PIN m_pix_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.04 0 161.064 0.192 ;
    END
  END m_pix_tdata[30]
  PIN m_pix_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.152 0 163.176 0.192 ;
    END
  END m_pix_tdata[31]
  PIN m_pix_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.216 0 165.24 0.192 ;
    END
  END m_pix_tdata[32]
  PIN m_pix_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.192 ;
    END
  END m_pix_tdata[33]
  PIN m_pix_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 0 169.464 0.192 ;
    END
  END m_pix_tdata[34]
  PIN m_pix_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.504 0 171.528 0.192 ;
    END
  END m_pix_tdata[35]
  PIN m_pix_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.616 0 173.64 0.192 ;
    END
  END m_pix_tdata[36]
  PIN m_pix_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.728 0 175.752 0.192 ;
    END
  END m_pix_tdata[37]
  PIN m_pix_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.792 0 177.816 0.192 ;
    END
  END m_pix_tdata[38]
  PIN m_pix_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.904 0 179.928 0.192 ;
    END
  END m_pix_tdata[39]
  PIN m_pix_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 0 104.472 0.192 ;
    END
  END m_pix_tdata[3]
  PIN m_pix_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.016 0 182.04 0.192 ;
    END
  END m_pix_tdata[40]
  PIN m_pix_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.08 0 184.104 0.192 ;
    END
  END m_pix_tdata[41]
  PIN m_pix_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.192 0 186.216 0.192 ;
    END
  END m_pix_tdata[42]
  PIN m_pix_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.304 0 188.328 0.192 ;
    END
  END m_pix_tdata[43]
  PIN m_pix_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.368 0 190.392 0.192 ;
    END
  END m_pix_tdata[44]
  PIN m_pix_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.48 0 192.504 0.192 ;
    END
  END m_pix_tdata[45]
  PIN m_pix_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.592 0 194.616 0.192 ;
    END
  END m_pix_tdata[46]
  PIN m_pix_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.656 0 196.68 0.192 ;
    END
  END m_pix_tdata[47]
  PIN m_pix_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.768 0 198.792 0.192 ;
    END
  END m_pix_tdata[48]
  PIN m_pix_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.88 0 200.904 0.192 ;
    END
  END m_pix_tdata[49]
  PIN m_pix_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 0 106.584 0.192 ;
    END
  END m_pix_tdata[4]
  PIN m_pix_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.944 0 202.968 0.192 ;
    END
  END m_pix_tdata[50]
  PIN m_pix_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.056 0 205.08 0.192 ;
    END
  END m_pix_tdata[51]
  PIN m_pix_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.168 0 207.192 0.192 ;
    END
  END m_pix_tdata[52]
  PIN m_pix_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.232 0 209.256 0.192 ;
    END
  END m_pix_tdata[53]
  PIN m_pix_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.344 0 211.368 0.192 ;
    END
  END m_pix_tdata[54]
  PIN m_pix_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.456 0 213.48 0.192 ;
    END
  END m_pix_tdata[55]
  PIN m_pix_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.52 0 215.544 0.192 ;
    END
  END m_pix_tdata[56]
  PIN m_pix_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.632 0 217.656 0.192 ;
    END
  END m_pix_tdata[57]
  PIN m_pix_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.744 0 219.768 0.192 ;
    END
  END m_pix_tdata[58]
  PIN m_pix_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.808 0 221.832 0.192 ;
    END
  END m_pix_tdata[59]
  PIN m_pix_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.624 0 108.648 0.192 ;
    END
  END m_pix_tdata[5]
  PIN m_pix_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.92 0 223.944 0.192 ;
    END
  END m_pix_tdata[60]
  PIN m_pix_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.032 0 226.056 0.192 ;
    END
  END m_pix_tdata[61]
  PIN m_pix_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.096 0 228.12 0.192 ;
    END
  END m_pix_tdata[62]
  PIN m_pix_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.208 0 230.232 0.192 ;
    END
  END m_pix_tdata[63]
  PIN m_pix_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.32 0 232.344 0.192 ;
    END
  END m_pix_tdata[64]
  PIN m_pix_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.384 0 234.408 0.192 ;
    END
  END m_pix_tdata[65]
  PIN m_pix_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.496 0 236.52 0.192 ;
    END
  END m_pix_tdata[66]
  PIN m_pix_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.608 0 238.632 0.192 ;
    END
  END m_pix_tdata[67]
  PIN m_pix_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.672 0 240.696 0.192 ;
    END
  END m_pix_tdata[68]
  PIN m_pix_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.784 0 242.808 0.192 ;
    END
  END m_pix_tdata[69]
  PIN m_pix_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.736 0 110.76 0.192 ;
    END
  END m_pix_tdata[6]
  PIN m_pix_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.896 0 244.92 0.192 ;
    END
  END m_pix_tdata[70]
  PIN m_pix_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.96 0 246.984 0.192 ;
    END
  END m_pix_tdata[71]
  PIN m_pix_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.072 0 249.096 0.192 ;
    END
  END m_pix_tdata[72]
  PIN m_pix_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.184 0 251.208 0.192 ;
    END
  END m_pix_tdata[73]
  PIN m_pix_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.248 0 253.272 0.192 ;
    END
  END m_pix_tdata[74]
  PIN m_pix_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.36 0 255.384 0.192 ;
    END
  END m_pix_tdata[75]
  PIN m_pix_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.472 0 257.496 0.192 ;
    END
  END m_pix_tdata[76]
  PIN m_pix_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.536 0 259.56 0.192 ;
    END
  END m_pix_tdata[77]
  PIN m_pix_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.648 0 261.672 0.192 ;
    END
  END m_pix_tdata[78]
  PIN m_pix_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.76 0 263.784 0.192 ;
    END
  END m_pix_tdata[79]
  PIN m_pix_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.848 0 112.872 0.192 ;
    END
  END m_pix_tdata[7]
  PIN m_pix_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 0 114.936 0.192 ;
    END
  END m_pix_tdata[8]
  PIN m_pix_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.024 0 117.048 0.192 ;
    END
  END m_pix_tdata[9]
  PIN m_pix_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.936 0 267.96 0.192 ;
    END
  END m_pix_tready
  PIN m_pix_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.824 0 265.848 0.192 ;
    END
  END m_pix_tvalid
  PIN m_term_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.832 121.848 110.856 122.04 ;
    END
  END m_term_tag[0]
  PIN m_term_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.696 121.848 135.72 122.04 ;
    END
  END m_term_tag[10]
  PIN m_term_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.192 121.848 138.216 122.04 ;
    END
  END m_term_tag[11]
  PIN m_term_tag[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.688 121.848 140.712 122.04 ;
    END
  END m_term_tag[12]
  PIN m_term_tag[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.184 121.848 143.208 122.04 ;
    END
  END m_term_tag[13]
  PIN m_term_tag[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.68 121.848 145.704 122.04 ;
    END
  END m_term_tag[14]
  PIN m_term_tag[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.176 121.848 148.2 122.04 ;
    END
  END m_term_tag[15]
  PIN m_term_tag[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.672 121.848 150.696 122.04 ;
    END
  END m_term_tag[16]
  PIN m_term_tag[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.168 121.848 153.192 122.04 ;
    END
  END m_term_tag[17]
  PIN m_term_tag[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.664 121.848 155.688 122.04 ;
    END
  END m_term_tag[18]
  PIN m_term_tag[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.16 121.848 158.184 122.04 ;
    END
  END m_term_tag[19]
  PIN m_term_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 121.848 113.304 122.04 ;
    END
  END m_term_tag[1]
  PIN m_term_tag[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.608 121.848 160.632 122.04 ;
    END
  END m_term_tag[20]
  PIN m_term_tag[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.104 121.848 163.128 122.04 ;
    END
  END m_term_tag[21]
  PIN m_term_tag[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.6 121.848 165.624 122.04 ;
    END
  END m_term_tag[22]
  PIN m_term_tag[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.096 121.848 168.12 122.04 ;
    END
  END m_term_tag[23]
  PIN m_term_tag[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.592 121.848 170.616 122.04 ;
    END
  END m_term_tag[24]
  PIN m_term_tag[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.088 121.848 173.112 122.04 ;
    END
  END m_term_tag[25]
  PIN m_term_tag[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.584 121.848 175.608 122.04 ;
    END
  END m_term_tag[26]
  PIN m_term_tag[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.08 121.848 178.104 122.04 ;
    END
  END m_term_tag[27]
  PIN m_term_tag[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.576 121.848 180.6 122.04 ;
    END
  END m_term_tag[28]
  PIN m_term_tag[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.072 121.848 183.096 122.04 ;
    END
  END m_term_tag[29]
  PIN m_term_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 121.848 115.8 122.04 ;
    END
  END m_term_tag[2]
  PIN m_term_tag[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.52 121.848 185.544 122.04 ;
    END
  END m_term_tag[30]
  PIN m_term_tag[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.016 121.848 188.04 122.04 ;
    END
  END m_term_tag[31]
  PIN m_term_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 121.848 118.296 122.04 ;
    END
  END m_term_tag[3]
  PIN m_term_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 121.848 120.792 122.04 ;
    END
  END m_term_tag[4]
  PIN m_term_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 121.848 123.288 122.04 ;
    END
  END m_term_tag[5]
  PIN m_term_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 121.848 125.784 122.04 ;
    END
  END m_term_tag[6]
  PIN m_term_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.256 121.848 128.28 122.04 ;
    END
  END m_term_tag[7]
  PIN m_term_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 121.848 130.776 122.04 ;
    END
  END m_term_tag[8]
  PIN m_term_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 121.848 133.272 122.04 ;
    END
  END m_term_tag[9]
  PIN m_term_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 121.848 105.864 122.04 ;
    END
  END m_term_valid[0]
  PIN m_term_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 121.848 108.36 122.04 ;
    END
  END m_term_valid[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.264 0.192 105.288 ;
    END
  END rst_n
  PIN s_seg_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.688 121.848 8.712 122.04 ;
    END
  END s_seg_tdata[0]
  PIN s_seg_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 121.848 27.288 122.04 ;
    END
  END s_seg_tdata[10]
  PIN s_seg_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 121.848 29.16 122.04 ;
    END
  END s_seg_tdata[11]
  PIN s_seg_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 121.848 31.032 122.04 ;
    END
  END s_seg_tdata[12]
  PIN s_seg_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.88 121.848 32.904 122.04 ;
    END
  END s_seg_tdata[13]
  PIN s_seg_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 121.848 34.776 122.04 ;
    END
  END s_seg_tdata[14]
  PIN s_seg_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 121.848 36.6 122.04 ;
    END
  END s_seg_tdata[15]
  PIN s_seg_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 121.848 38.472 122.04 ;
    END
  END s_seg_tdata[16]
  PIN s_seg_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 121.848 40.344 122.04 ;
    END
  END s_seg_tdata[17]
  PIN s_seg_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 121.848 42.216 122.04 ;
    END
  END s_seg_tdata[18]
  PIN s_seg_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 121.848 44.088 122.04 ;
    END
  END s_seg_tdata[19]
  PIN s_seg_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.512 121.848 10.536 122.04 ;
    END
  END s_seg_tdata[1]
  PIN s_seg_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 121.848 45.912 122.04 ;
    END
  END s_seg_tdata[20]
  PIN s_seg_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 121.848 47.784 122.04 ;
    END
  END s_seg_tdata[21]
  PIN s_seg_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 121.848 49.656 122.04 ;
    END
  END s_seg_tdata[22]
  PIN s_seg_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.504 121.848 51.528 122.04 ;
    END
  END s_seg_tdata[23]
  PIN s_seg_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.328 121.848 53.352 122.04 ;
    END
  END s_seg_tdata[24]
  PIN s_seg_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 121.848 55.224 122.04 ;
    END
  END s_seg_tdata[25]
  PIN s_seg_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.072 121.848 57.096 122.04 ;
    END
  END s_seg_tdata[26]
  PIN s_seg_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.944 121.848 58.968 122.04 ;
    END
  END s_seg_tdata[27]
  PIN s_seg_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.816 121.848 60.84 122.04 ;
    END
  END s_seg_tdata[28]
  PIN s_seg_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.64 121.848 62.664 122.04 ;
    END
  END s_seg_tdata[29]
  PIN s_seg_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 121.848 12.408 122.04 ;
    END
  END s_seg_tdata[2]
  PIN s_seg_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 121.848 64.536 122.04 ;
    END
  END s_seg_tdata[30]
  PIN s_seg_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.384 121.848 66.408 122.04 ;
    END
  END s_seg_tdata[31]
  PIN s_seg_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.256 121.848 68.28 122.04 ;
    END
  END s_seg_tdata[32]
  PIN s_seg_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.128 121.848 70.152 122.04 ;
    END
  END s_seg_tdata[33]
  PIN s_seg_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.952 121.848 71.976 122.04 ;
    END
  END s_seg_tdata[34]
  PIN s_seg_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 121.848 73.848 122.04 ;
    END
  END s_seg_tdata[35]
  PIN s_seg_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.696 121.848 75.72 122.04 ;
    END
  END s_seg_tdata[36]
  PIN s_seg_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 121.848 77.592 122.04 ;
    END
  END s_seg_tdata[37]
  PIN s_seg_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 121.848 79.464 122.04 ;
    END
  END s_seg_tdata[38]
  PIN s_seg_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.264 121.848 81.288 122.04 ;
    END
  END s_seg_tdata[39]
  PIN s_seg_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.256 121.848 14.28 122.04 ;
    END
  END s_seg_tdata[3]
  PIN s_seg_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 121.848 83.16 122.04 ;
    END
  END s_seg_tdata[40]
  PIN s_seg_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 121.848 85.032 122.04 ;
    END
  END s_seg_tdata[41]
  PIN s_seg_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 121.848 86.904 122.04 ;
    END
  END s_seg_tdata[42]
  PIN s_seg_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 121.848 88.776 122.04 ;
    END
  END s_seg_tdata[43]
  PIN s_seg_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 121.848 90.6 122.04 ;
    END
  END s_seg_tdata[44]
  PIN s_seg_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 121.848 92.472 122.04 ;
    END
  END s_seg_tdata[45]
  PIN s_seg_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 121.848 94.344 122.04 ;
    END
  END s_seg_tdata[46]
  PIN s_seg_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 121.848 96.216 122.04 ;
    END
  END s_seg_tdata[47]
  PIN s_seg_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.904 121.848 269.928 122.04 ;
    END
  END s_seg_tdata[48]
  PIN s_seg_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.776 121.848 271.8 122.04 ;
    END
  END s_seg_tdata[49]
  PIN s_seg_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.128 121.848 16.152 122.04 ;
    END
  END s_seg_tdata[4]
  PIN s_seg_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  273.648 121.848 273.672 122.04 ;
    END
  END s_seg_tdata[50]
  PIN s_seg_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.52 121.848 275.544 122.04 ;
    END
  END s_seg_tdata[51]
  PIN s_seg_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.344 121.848 277.368 122.04 ;
    END
  END s_seg_tdata[52]
  PIN s_seg_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  279.216 121.848 279.24 122.04 ;
    END
  END s_seg_tdata[53]
  PIN s_seg_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  281.088 121.848 281.112 122.04 ;
    END
  END s_seg_tdata[54]
  PIN s_seg_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  282.96 121.848 282.984 122.04 ;
    END
  END s_seg_tdata[55]
  PIN s_seg_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  284.832 121.848 284.856 122.04 ;
    END
  END s_seg_tdata[56]
  PIN s_seg_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  286.656 121.848 286.68 122.04 ;
    END
  END s_seg_tdata[57]
  PIN s_seg_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  288.528 121.848 288.552 122.04 ;
    END
  END s_seg_tdata[58]
  PIN s_seg_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  290.4 121.848 290.424 122.04 ;
    END
  END s_seg_tdata[59]
  PIN s_seg_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 121.848 17.976 122.04 ;
    END
  END s_seg_tdata[5]
  PIN s_seg_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  292.272 121.848 292.296 122.04 ;
    END
  END s_seg_tdata[60]
  PIN s_seg_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  294.144 121.848 294.168 122.04 ;
    END
  END s_seg_tdata[61]
  PIN s_seg_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  295.968 121.848 295.992 122.04 ;
    END
  END s_seg_tdata[62]
  PIN s_seg_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  297.84 121.848 297.864 122.04 ;
    END
  END s_seg_tdata[63]
  PIN s_seg_tdata[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.712 121.848 299.736 122.04 ;
    END
  END s_seg_tdata[64]
  PIN s_seg_tdata[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.584 121.848 301.608 122.04 ;
    END
  END s_seg_tdata[65]
  PIN s_seg_tdata[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.456 121.848 303.48 122.04 ;
    END
  END s_seg_tdata[66]
  PIN s_seg_tdata[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.28 121.848 305.304 122.04 ;
    END
  END s_seg_tdata[67]
  PIN s_seg_tdata[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.152 121.848 307.176 122.04 ;
    END
  END s_seg_tdata[68]
  PIN s_seg_tdata[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.024 121.848 309.048 122.04 ;
    END
  END s_seg_tdata[69]
  PIN s_seg_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 121.848 19.848 122.04 ;
    END
  END s_seg_tdata[6]
  PIN s_seg_tdata[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.896 121.848 310.92 122.04 ;
    END
  END s_seg_tdata[70]
  PIN s_seg_tdata[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  312.768 121.848 312.792 122.04 ;
    END
  END s_seg_tdata[71]
  PIN s_seg_tdata[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  314.592 121.848 314.616 122.04 ;
    END
  END s_seg_tdata[72]
  PIN s_seg_tdata[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  316.464 121.848 316.488 122.04 ;
    END
  END s_seg_tdata[73]
  PIN s_seg_tdata[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  318.336 121.848 318.36 122.04 ;
    END
  END s_seg_tdata[74]
  PIN s_seg_tdata[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  320.208 121.848 320.232 122.04 ;
    END
  END s_seg_tdata[75]
  PIN s_seg_tdata[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  322.032 121.848 322.056 122.04 ;
    END
  END s_seg_tdata[76]
  PIN s_seg_tdata[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.904 121.848 323.928 122.04 ;
    END
  END s_seg_tdata[77]
  PIN s_seg_tdata[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.776 121.848 325.8 122.04 ;
    END
  END s_seg_tdata[78]
  PIN s_seg_tdata[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.648 121.848 327.672 122.04 ;
    END
  END s_seg_tdata[79]
  PIN s_seg_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 121.848 21.72 122.04 ;
    END
  END s_seg_tdata[7]
  PIN s_seg_tdata[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  329.52 121.848 329.544 122.04 ;
    END
  END s_seg_tdata[80]
  PIN s_seg_tdata[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  331.344 121.848 331.368 122.04 ;
    END
  END s_seg_tdata[81]
  PIN s_seg_tdata[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  333.216 121.848 333.24 122.04 ;
    END
  END s_seg_tdata[82]
  PIN s_seg_tdata[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  335.088 121.848 335.112 122.04 ;
    END
  END s_seg_tdata[83]
  PIN s_seg_tdata[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  336.96 121.848 336.984 122.04 ;
    END
  END s_seg_tdata[84]
  PIN s_seg_tdata[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  338.832 121.848 338.856 122.04 ;
    END
  END s_seg_tdata[85]
  PIN s_seg_tdata[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  340.656 121.848 340.68 122.04 ;
    END
  END s_seg_tdata[86]
  PIN s_seg_tdata[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  342.528 121.848 342.552 122.04 ;
    END
  END s_seg_tdata[87]
  PIN s_seg_tdata[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  344.4 121.848 344.424 122.04 ;
    END
  END s_seg_tdata[88]
  PIN s_seg_tdata[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  346.272 121.848 346.296 122.04 ;
    END
  END s_seg_tdata[89]
  PIN s_seg_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 121.848 23.592 122.04 ;
    END
  END s_seg_tdata[8]
  PIN s_seg_tdata[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  348.144 121.848 348.168 122.04 ;
    END
  END s_seg_tdata[90]
  PIN s_seg_tdata[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  349.968 121.848 349.992 122.04 ;
    END
  END s_seg_tdata[91]
  PIN s_seg_tdata[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  351.84 121.848 351.864 122.04 ;
    END
  END s_seg_tdata[92]
  PIN s_seg_tdata[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  353.712 121.848 353.736 122.04 ;
    END
  END s_seg_tdata[93]
  PIN s_seg_tdata[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  355.584 121.848 355.608 122.04 ;
    END
  END s_seg_tdata[94]
  PIN s_seg_tdata[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  357.408 121.848 357.432 122.04 ;
    END
  END s_seg_tdata[95]
  PIN s_seg_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 121.848 25.464 122.04 ;
    END
  END s_seg_tdata[9]
  PIN s_seg_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.848 121.848 100.872 122.04 ;
    END
  END s_seg_tready
  PIN s_seg_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 121.848 103.368 122.04 ;
    END
  END s_seg_tuser[0]
  PIN s_seg_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.072 121.848 3.096 122.04 ;
    END
  END s_seg_tuser[1]
  PIN s_seg_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.944 121.848 4.968 122.04 ;
    END
  END s_seg_tuser[2]
  PIN s_seg_tuser[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.816 121.848 6.84 122.04 ;
    END
  END s_seg_tuser[3]
  PIN s_seg_tuser[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  359.28 121.848 359.304 122.04 ;
    END
  END s_seg_tuser[4]
  PIN s_seg_tuser[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  361.152 121.848 361.176 122.04 ;
    END
  END s_seg_tuser[5]
  PIN s_seg_tuser[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  363.024 121.848 363.048 122.04 ;
    END
  END s_seg_tuser[6]
  PIN s_seg_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 121.848 98.376 122.04 ;
    END
  END s_seg_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.808 0.192 101.832 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.08 0.192 88.104 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.536 0.192 91.56 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.944 0.192 94.968 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.4 0.192 98.424 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.992 0.192 107.016 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.4 0.192 110.424 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.856 0.192 113.88 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.312 0.192 117.336 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.808 0.192 89.832 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.264 0.192 93.288 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.672 0.192 96.696 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.128 0.192 100.152 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.72 0.192 108.744 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.128 0.192 112.152 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.584 0.192 115.608 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.992 0.192 119.016 ;
    END
  END scan_out[7]
  PIN stat_crc_drops[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.512 121.848 190.536 122.04 ;
    END
  END stat_crc_drops[0]
  PIN stat_crc_drops[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.424 121.848 215.448 122.04 ;
    END
  END stat_crc_drops[10]
  PIN stat_crc_drops[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.92 121.848 217.944 122.04 ;
    END
  END stat_crc_drops[11]
  PIN stat_crc_drops[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.416 121.848 220.44 122.04 ;
    END
  END stat_crc_drops[12]
  PIN stat_crc_drops[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.912 121.848 222.936 122.04 ;
    END
  END stat_crc_drops[13]
  PIN stat_crc_drops[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.408 121.848 225.432 122.04 ;
    END
  END stat_crc_drops[14]
  PIN stat_crc_drops[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.904 121.848 227.928 122.04 ;
    END
  END stat_crc_drops[15]
  PIN stat_crc_drops[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.008 121.848 193.032 122.04 ;
    END
  END stat_crc_drops[1]
  PIN stat_crc_drops[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.504 121.848 195.528 122.04 ;
    END
  END stat_crc_drops[2]
  PIN stat_crc_drops[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198 121.848 198.024 122.04 ;
    END
  END stat_crc_drops[3]
  PIN stat_crc_drops[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.496 121.848 200.52 122.04 ;
    END
  END stat_crc_drops[4]
  PIN stat_crc_drops[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.992 121.848 203.016 122.04 ;
    END
  END stat_crc_drops[5]
  PIN stat_crc_drops[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.488 121.848 205.512 122.04 ;
    END
  END stat_crc_drops[6]
  PIN stat_crc_drops[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.936 121.848 207.96 122.04 ;
    END
  END stat_crc_drops[7]
  PIN stat_crc_drops[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.432 121.848 210.456 122.04 ;
    END
  END stat_crc_drops[8]
  PIN stat_crc_drops[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.928 121.848 212.952 122.04 ;
    END
  END stat_crc_drops[9]
  PIN stat_protocol_errors[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.4 121.848 230.424 122.04 ;
    END
  END stat_protocol_errors[0]
  PIN stat_protocol_errors[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.264 121.848 255.288 122.04 ;
    END
  END stat_protocol_errors[10]
  PIN stat_protocol_errors[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.76 121.848 257.784 122.04 ;
    END
  END stat_protocol_errors[11]
  PIN stat_protocol_errors[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.256 121.848 260.28 122.04 ;
    END
  END stat_protocol_errors[12]
  PIN stat_protocol_errors[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.752 121.848 262.776 122.04 ;
    END
  END stat_protocol_errors[13]
  PIN stat_protocol_errors[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.248 121.848 265.272 122.04 ;
    END
  END stat_protocol_errors[14]
  PIN stat_protocol_errors[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.744 121.848 267.768 122.04 ;
    END
  END stat_protocol_errors[15]
  PIN stat_protocol_errors[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.848 121.848 232.872 122.04 ;
    END
  END stat_protocol_errors[1]
  PIN stat_protocol_errors[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.344 121.848 235.368 122.04 ;
    END
  END stat_protocol_errors[2]
  PIN stat_protocol_errors[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.84 121.848 237.864 122.04 ;
    END
  END stat_protocol_errors[3]
  PIN stat_protocol_errors[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.336 121.848 240.36 122.04 ;
    END
  END stat_protocol_errors[4]
  PIN stat_protocol_errors[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.832 121.848 242.856 122.04 ;
    END
  END stat_protocol_errors[5]
  PIN stat_protocol_errors[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.328 121.848 245.352 122.04 ;
    END
  END stat_protocol_errors[6]
  PIN stat_protocol_errors[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.824 121.848 247.848 122.04 ;
    END
  END stat_protocol_errors[7]
  PIN stat_protocol_errors[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.32 121.848 250.344 122.04 ;
    END
  END stat_protocol_errors[8]
  PIN stat_protocol_errors[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.816 121.848 252.84 122.04 ;
    END
  END stat_protocol_errors[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  356.96 2.151 358.56 119.889 ;
        RECT  313.76 2.151 315.36 119.889 ;
        RECT  270.56 2.151 272.16 119.889 ;
        RECT  227.36 2.151 228.96 119.889 ;
        RECT  184.16 2.151 185.76 119.889 ;
        RECT  140.96 2.151 142.56 119.889 ;
        RECT  97.76 2.151 99.36 119.889 ;
        RECT  54.56 2.151 56.16 119.889 ;
        RECT  11.36 2.151 12.96 119.889 ;
      LAYER M8 ;
        RECT  2.16 115.36 363.96 116.96 ;
        RECT  2.16 93.76 363.96 95.36 ;
        RECT  2.16 72.16 363.96 73.76 ;
        RECT  2.16 50.56 363.96 52.16 ;
        RECT  2.16 28.96 363.96 30.56 ;
        RECT  2.16 7.36 363.96 8.96 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  359.56 2.151 361.16 119.889 ;
        RECT  316.36 2.151 317.96 119.889 ;
        RECT  273.16 2.151 274.76 119.889 ;
        RECT  229.96 2.151 231.56 119.889 ;
        RECT  186.76 2.151 188.36 119.889 ;
        RECT  143.56 2.151 145.16 119.889 ;
        RECT  100.36 2.151 101.96 119.889 ;
        RECT  57.16 2.151 58.76 119.889 ;
        RECT  13.96 2.151 15.56 119.889 ;
      LAYER M8 ;
        RECT  2.16 117.96 363.96 119.56 ;
        RECT  2.16 96.36 363.96 97.96 ;
        RECT  2.16 74.76 363.96 76.36 ;
        RECT  2.16 53.16 363.96 54.76 ;
        RECT  2.16 31.56 363.96 33.16 ;
        RECT  2.16 9.96 363.96 11.56 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 363.96 122.04 ;
    LAYER LVTP ;
     RECT  0 0 363.96 122.04 ;
    LAYER RVTN ;
     RECT  0 0 363.96 122.04 ;
    LAYER RVTP ;
     RECT  0 0 363.96 122.04 ;
    LAYER SLVTN ;
     RECT  0 0 363.96 122.04 ;
    LAYER SLVTP ;
     RECT  0 0 363.96 122.04 ;
    LAYER M1 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M2 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M3 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M4 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M5 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M6 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M7 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M8 ;
     RECT  0 0 363.96 122.04 ;
    LAYER M9 ;
     RECT  0 0 363.96 122.04 ;
  END
END onawa_pic
END LIBRARY
