# written by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sailingship_ce
  FOREIGN sailingship_ce 0 0 ;
  CLASS BLOCK ;
  SIZE 2831.52 BY 945 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 472.2 0.3 472.8 ;
    END
  END clk
  PIN composite_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1683.74 0 1683.94 0.72 ;
    END
  END composite_i[0]
  PIN composite_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1669.34 0 1669.54 0.72 ;
    END
  END composite_i[10]
  PIN composite_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1616.54 0 1616.74 0.72 ;
    END
  END composite_i[11]
  PIN composite_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1638.14 0 1638.34 0.72 ;
    END
  END composite_i[12]
  PIN composite_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1681.34 0 1681.54 0.72 ;
    END
  END composite_i[13]
  PIN composite_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.74 0 1671.94 0.72 ;
    END
  END composite_i[14]
  PIN composite_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1609.34 0 1609.54 0.72 ;
    END
  END composite_i[15]
  PIN composite_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1650.14 0 1650.34 0.72 ;
    END
  END composite_i[1]
  PIN composite_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1635.74 0 1635.94 0.72 ;
    END
  END composite_i[2]
  PIN composite_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1674.14 0 1674.34 0.72 ;
    END
  END composite_i[3]
  PIN composite_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.54 0 1652.74 0.72 ;
    END
  END composite_i[4]
  PIN composite_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1618.94 0 1619.14 0.72 ;
    END
  END composite_i[5]
  PIN composite_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1678.94 0 1679.14 0.72 ;
    END
  END composite_i[6]
  PIN composite_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1654.94 0 1655.14 0.72 ;
    END
  END composite_i[7]
  PIN composite_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1640.54 0 1640.74 0.72 ;
    END
  END composite_i[8]
  PIN composite_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.74 0 1623.94 0.72 ;
    END
  END composite_i[9]
  PIN composite_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1657.34 0 1657.54 0.72 ;
    END
  END composite_q[0]
  PIN composite_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1647.74 0 1647.94 0.72 ;
    END
  END composite_q[10]
  PIN composite_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1614.14 0 1614.34 0.72 ;
    END
  END composite_q[11]
  PIN composite_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1659.74 0 1659.94 0.72 ;
    END
  END composite_q[12]
  PIN composite_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1645.34 0 1645.54 0.72 ;
    END
  END composite_q[13]
  PIN composite_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1630.94 0 1631.14 0.72 ;
    END
  END composite_q[14]
  PIN composite_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1662.14 0 1662.34 0.72 ;
    END
  END composite_q[15]
  PIN composite_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1633.34 0 1633.54 0.72 ;
    END
  END composite_q[1]
  PIN composite_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1611.74 0 1611.94 0.72 ;
    END
  END composite_q[2]
  PIN composite_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1664.54 0 1664.74 0.72 ;
    END
  END composite_q[3]
  PIN composite_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1621.34 0 1621.54 0.72 ;
    END
  END composite_q[4]
  PIN composite_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1676.54 0 1676.74 0.72 ;
    END
  END composite_q[5]
  PIN composite_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1626.14 0 1626.34 0.72 ;
    END
  END composite_q[6]
  PIN composite_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1666.94 0 1667.14 0.72 ;
    END
  END composite_q[7]
  PIN composite_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1606.94 0 1607.14 0.72 ;
    END
  END composite_q[8]
  PIN composite_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1642.94 0 1643.14 0.72 ;
    END
  END composite_q[9]
  PIN composite_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1628.54 0 1628.74 0.72 ;
    END
  END composite_valid
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 314.48 0.72 314.68 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.08 0.72 474.28 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.88 0.72 407.08 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 350.18 0.72 350.38 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 434.18 0.72 434.38 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.78 0.72 404.98 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 425.78 0.72 425.98 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 348.08 0.72 348.28 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 316.58 0.72 316.78 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 486.68 0.72 486.88 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 488.78 0.72 488.98 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.98 0.72 346.18 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 417.38 0.72 417.58 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 436.28 0.72 436.48 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.48 0.72 398.68 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.08 0.72 432.28 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 327.08 0.72 327.28 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 396.38 0.72 396.58 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 482.48 0.72 482.68 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 427.88 0.72 428.08 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 394.28 0.72 394.48 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.78 0.72 341.98 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.98 0.72 493.18 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 392.18 0.72 392.38 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.28 0.72 457.48 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 421.58 0.72 421.78 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 339.68 0.72 339.88 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 455.18 0.72 455.38 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.98 0.72 325.18 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.98 0.72 388.18 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 495.08 0.72 495.28 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 318.68 0.72 318.88 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.88 0.72 386.08 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 337.58 0.72 337.78 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 440.48 0.72 440.68 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.78 0.72 383.98 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 480.38 0.72 480.58 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 497.18 0.72 497.38 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.68 0.72 381.88 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.98 0.72 451.18 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.08 0.72 369.28 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.58 0.72 379.78 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 499.28 0.72 499.48 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 415.28 0.72 415.48 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 377.48 0.72 377.68 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 490.88 0.72 491.08 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.88 0.72 323.08 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.38 0.72 375.58 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 465.68 0.72 465.88 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.08 0.72 453.28 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 373.28 0.72 373.48 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.68 0.72 444.88 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 423.68 0.72 423.88 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 923.48 0.72 923.68 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.18 0.72 371.38 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 461.48 0.72 461.68 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.58 0.72 442.78 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 335.48 0.72 335.68 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 402.68 0.72 402.88 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.18 0.72 476.38 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 366.98 0.72 367.18 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 469.88 0.72 470.08 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 438.38 0.72 438.58 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 501.38 0.72 501.58 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 364.88 0.72 365.08 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.28 0.72 478.48 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 333.38 0.72 333.58 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.58 0.72 400.78 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.78 0.72 362.98 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.78 0.72 467.98 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 429.98 0.72 430.18 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 413.18 0.72 413.38 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 360.68 0.72 360.88 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 503.48 0.72 503.68 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 331.28 0.72 331.48 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.38 0.72 459.58 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 358.58 0.72 358.78 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 354.38 0.72 354.58 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 352.28 0.72 352.48 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 484.58 0.72 484.78 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 419.48 0.72 419.68 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.48 0.72 356.68 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 320.78 0.72 320.98 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.88 0.72 449.08 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.88 0.72 344.08 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 446.78 0.72 446.98 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.08 0.72 390.28 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 463.58 0.72 463.78 ;
    END
  END hwrite
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 0.72 411.28 ;
    END
  END rst_n
  PIN sample_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1645.34 944.28 1645.54 945 ;
    END
  END sample_i[0]
  PIN sample_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1642.94 944.28 1643.14 945 ;
    END
  END sample_i[10]
  PIN sample_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1640.54 944.28 1640.74 945 ;
    END
  END sample_i[11]
  PIN sample_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1638.14 944.28 1638.34 945 ;
    END
  END sample_i[1]
  PIN sample_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1635.74 944.28 1635.94 945 ;
    END
  END sample_i[2]
  PIN sample_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1633.34 944.28 1633.54 945 ;
    END
  END sample_i[3]
  PIN sample_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1630.94 944.28 1631.14 945 ;
    END
  END sample_i[4]
  PIN sample_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1628.54 944.28 1628.74 945 ;
    END
  END sample_i[5]
  PIN sample_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1626.14 944.28 1626.34 945 ;
    END
  END sample_i[6]
  PIN sample_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.74 944.28 1623.94 945 ;
    END
  END sample_i[7]
  PIN sample_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1621.34 944.28 1621.54 945 ;
    END
  END sample_i[8]
  PIN sample_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1618.94 944.28 1619.14 945 ;
    END
  END sample_i[9]
  PIN sample_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1616.54 944.28 1616.74 945 ;
    END
  END sample_q[0]
  PIN sample_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1614.14 944.28 1614.34 945 ;
    END
  END sample_q[10]
  PIN sample_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1611.74 944.28 1611.94 945 ;
    END
  END sample_q[11]
  PIN sample_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1609.34 944.28 1609.54 945 ;
    END
  END sample_q[1]
  PIN sample_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1606.94 944.28 1607.14 945 ;
    END
  END sample_q[2]
  PIN sample_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1674.14 944.28 1674.34 945 ;
    END
  END sample_q[3]
  PIN sample_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1647.74 944.28 1647.94 945 ;
    END
  END sample_q[4]
  PIN sample_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1650.14 944.28 1650.34 945 ;
    END
  END sample_q[5]
  PIN sample_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.54 944.28 1652.74 945 ;
    END
  END sample_q[6]
  PIN sample_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1654.94 944.28 1655.14 945 ;
    END
  END sample_q[7]
  PIN sample_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1657.34 944.28 1657.54 945 ;
    END
  END sample_q[8]
  PIN sample_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1659.74 944.28 1659.94 945 ;
    END
  END sample_q[9]
  PIN sample_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1662.14 944.28 1662.34 945 ;
    END
  END sample_slot[0]
  PIN sample_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1664.54 944.28 1664.74 945 ;
    END
  END sample_slot[1]
  PIN sample_slot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1666.94 944.28 1667.14 945 ;
    END
  END sample_slot[2]
  PIN sample_slot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1669.34 944.28 1669.54 945 ;
    END
  END sample_slot[3]
  PIN sample_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.74 944.28 1671.94 945 ;
    END
  END sample_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 329.18 0.72 329.38 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 921.38 0.72 921.58 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 919.28 0.72 919.48 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 917.18 0.72 917.38 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 915.08 0.72 915.28 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 912.98 0.72 913.18 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.88 0.72 911.08 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 908.78 0.72 908.98 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.68 0.72 906.88 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 35.18 0.72 35.38 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.48 0.72 20.68 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 22.58 0.72 22.78 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 24.68 0.72 24.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 26.78 0.72 26.98 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 28.88 0.72 29.08 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.98 0.72 31.18 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 33.08 0.72 33.28 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.98 0.72 409.18 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2754.26 22.46 2756.46 922.54 ;
        RECT  2678.66 22.46 2680.86 922.54 ;
        RECT  2603.06 22.46 2605.26 922.54 ;
        RECT  2527.46 22.46 2529.66 922.54 ;
        RECT  2451.86 22.46 2454.06 922.54 ;
        RECT  2376.26 22.46 2378.46 922.54 ;
        RECT  2300.66 22.46 2302.86 922.54 ;
        RECT  2225.06 22.46 2227.26 922.54 ;
        RECT  2149.46 22.46 2151.66 922.54 ;
        RECT  2073.86 22.05 2076.06 922.95 ;
        RECT  1998.26 22.05 2000.46 922.95 ;
        RECT  1922.66 22.05 1924.86 922.95 ;
        RECT  1847.06 22.05 1849.26 922.95 ;
        RECT  1771.46 22.05 1773.66 922.95 ;
        RECT  1695.86 22.05 1698.06 922.95 ;
        RECT  1620.26 22.05 1622.46 922.95 ;
        RECT  1544.66 22.46 1546.86 922.54 ;
        RECT  1469.06 22.46 1471.26 922.54 ;
        RECT  1393.46 22.46 1395.66 922.54 ;
        RECT  1317.86 22.46 1320.06 922.54 ;
        RECT  1242.26 22.46 1244.46 922.54 ;
        RECT  1166.66 22.46 1168.86 922.54 ;
        RECT  1091.06 22.46 1093.26 922.54 ;
        RECT  1015.46 22.46 1017.66 922.54 ;
        RECT  939.86 22.46 942.06 922.54 ;
        RECT  864.26 22.05 866.46 922.95 ;
        RECT  788.66 22.46 790.86 922.54 ;
        RECT  713.06 22.46 715.26 922.54 ;
        RECT  637.46 22.46 639.66 922.54 ;
        RECT  561.86 22.46 564.06 922.54 ;
        RECT  486.26 22.46 488.46 922.54 ;
        RECT  410.66 22.46 412.86 922.54 ;
        RECT  335.06 22.05 337.26 922.95 ;
        RECT  259.46 22.05 261.66 922.95 ;
        RECT  183.86 22.05 186.06 922.95 ;
        RECT  108.26 22.05 110.46 922.95 ;
        RECT  32.66 22.05 34.86 922.95 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2792.06 22.46 2794.26 922.54 ;
        RECT  2716.46 22.46 2718.66 922.54 ;
        RECT  2640.86 22.46 2643.06 922.54 ;
        RECT  2565.26 22.46 2567.46 922.54 ;
        RECT  2489.66 22.46 2491.86 922.54 ;
        RECT  2414.06 22.46 2416.26 922.54 ;
        RECT  2338.46 22.46 2340.66 922.54 ;
        RECT  2262.86 22.46 2265.06 922.54 ;
        RECT  2187.26 22.46 2189.46 922.54 ;
        RECT  2111.66 22.46 2113.86 922.54 ;
        RECT  2036.06 22.46 2038.26 922.54 ;
        RECT  1960.46 22.46 1962.66 922.54 ;
        RECT  1884.86 22.46 1887.06 922.54 ;
        RECT  1809.26 22.46 1811.46 922.54 ;
        RECT  1733.66 22.46 1735.86 922.54 ;
        RECT  1658.06 22.46 1660.26 922.54 ;
        RECT  1582.46 22.46 1584.66 922.54 ;
        RECT  1506.86 22.46 1509.06 922.54 ;
        RECT  1431.26 22.46 1433.46 922.54 ;
        RECT  1355.66 22.46 1357.86 922.54 ;
        RECT  1280.06 22.46 1282.26 922.54 ;
        RECT  1204.46 22.46 1206.66 922.54 ;
        RECT  1128.86 22.46 1131.06 922.54 ;
        RECT  1053.26 22.46 1055.46 922.54 ;
        RECT  977.66 22.46 979.86 922.54 ;
        RECT  902.06 22.46 904.26 922.54 ;
        RECT  826.46 22.46 828.66 922.54 ;
        RECT  750.86 22.46 753.06 922.54 ;
        RECT  675.26 22.46 677.46 922.54 ;
        RECT  599.66 22.46 601.86 922.54 ;
        RECT  524.06 22.46 526.26 922.54 ;
        RECT  448.46 22.46 450.66 922.54 ;
        RECT  372.86 22.46 375.06 922.54 ;
        RECT  297.26 22.46 299.46 922.54 ;
        RECT  221.66 22.46 223.86 922.54 ;
        RECT  146.06 22.46 148.26 922.54 ;
        RECT  70.46 22.46 72.66 922.54 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2831.52 945 ;
    LAYER Metal2 ;
     RECT  0 0 2831.52 945 ;
    LAYER Metal3 ;
     RECT  0 0 2831.52 945 ;
    LAYER Metal4 ;
     RECT  0 0 2831.52 945 ;
    LAYER Metal5 ;
     RECT  0 0 2831.52 945 ;
    LAYER TopMetal1 ;
     RECT  0 0 2831.52 945 ;
  END
END sailingship_ce
END LIBRARY
