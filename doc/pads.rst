Pad list
========

This file is written by ``flow/pad_list.py`` from ``build/osoyoos_corr/final.def``. Pads are numbered round the die from its lower-left corner: the west side from south to north, the north side from west to east, the east side from north to south and the south side from east to west. The die is 2392.74 x 2392.74 um, and the coordinates are the bond-pad centres.

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - signal
     - cell
     - instance
     - x (um)
     - y (um)
   * - 1
     - west
     - CORE_CLK
     - sg13g2_IOPadIn
     - u_pad_CORE_CLK
     - 105.0
     - 402.0
   * - 2
     - west
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_0
     - 105.0
     - 524.0
   * - 3
     - west
     - RST_N
     - sg13g2_IOPadIn
     - u_pad_RST_N
     - 105.0
     - 646.0
   * - 4
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_0
     - 105.0
     - 768.0
   * - 5
     - west
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_0
     - 105.0
     - 890.0
   * - 6
     - west
     - SAMPLE_CLK
     - sg13g2_IOPadIn
     - u_pad_SAMPLE_CLK
     - 105.0
     - 1012.0
   * - 7
     - west
     - I[0]
     - sg13g2_IOPadIn
     - u_pad_I_0
     - 105.0
     - 1134.0
   * - 8
     - west
     - I[1]
     - sg13g2_IOPadIn
     - u_pad_I_1
     - 105.0
     - 1256.0
   * - 9
     - west
     - Q[0]
     - sg13g2_IOPadIn
     - u_pad_Q_0
     - 105.0
     - 1378.0
   * - 10
     - west
     - Q[1]
     - sg13g2_IOPadIn
     - u_pad_Q_1
     - 105.0
     - 1500.0
   * - 11
     - west
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_0
     - 105.0
     - 1622.0
   * - 12
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_1
     - 105.0
     - 1744.0
   * - 13
     - west
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_1
     - 105.0
     - 1866.0
   * - 14
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_2
     - 105.0
     - 1988.0
   * - 15
     - north
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_2
     - 402.0
     - 2287.0
   * - 16
     - north
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_3
     - 524.0
     - 2287.0
   * - 17
     - north
     - SCLK
     - sg13g2_IOPadIn
     - u_pad_SCLK
     - 646.0
     - 2287.0
   * - 18
     - north
     - CS_N
     - sg13g2_IOPadIn
     - u_pad_CS_N
     - 768.0
     - 2287.0
   * - 19
     - north
     - MOSI
     - sg13g2_IOPadIn
     - u_pad_MOSI
     - 890.0
     - 2287.0
   * - 20
     - north
     - MISO
     - sg13g2_IOPadOut16mA
     - u_pad_MISO
     - 1012.0
     - 2287.0
   * - 21
     - north
     - IRQ
     - sg13g2_IOPadOut16mA
     - u_pad_IRQ
     - 1134.0
     - 2287.0
   * - 22
     - north
     - EPOCH
     - sg13g2_IOPadOut16mA
     - u_pad_EPOCH
     - 1256.0
     - 2287.0
   * - 23
     - north
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_1
     - 1378.0
     - 2287.0
   * - 24
     - north
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_1
     - 1500.0
     - 2287.0
   * - 25
     - north
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_3
     - 1622.0
     - 2287.0
   * - 26
     - north
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_4
     - 1744.0
     - 2287.0
   * - 27
     - north
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_2
     - 1866.0
     - 2287.0
   * - 28
     - north
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_2
     - 1988.0
     - 2287.0
   * - 29
     - east
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_3
     - 2287.0
     - 1988.0
   * - 30
     - east
     - BIST_DONE
     - sg13g2_IOPadOut16mA
     - u_pad_BIST_DONE
     - 2287.0
     - 1866.0
   * - 31
     - east
     - SCAN_EN
     - sg13g2_IOPadIn
     - u_pad_SCAN_EN
     - 2287.0
     - 1744.0
   * - 32
     - east
     - TEST_MODE
     - sg13g2_IOPadIn
     - u_pad_TEST_MODE
     - 2287.0
     - 1622.0
   * - 33
     - east
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_3
     - 2287.0
     - 1500.0
   * - 34
     - east
     - SCAN_OUT[3]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_3
     - 2287.0
     - 1378.0
   * - 35
     - east
     - SCAN_IN[3]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_3
     - 2287.0
     - 1256.0
   * - 36
     - east
     - SCAN_OUT[2]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_2
     - 2287.0
     - 1134.0
   * - 37
     - east
     - SCAN_IN[2]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_2
     - 2287.0
     - 1012.0
   * - 38
     - east
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_4
     - 2287.0
     - 890.0
   * - 39
     - east
     - SCAN_OUT[1]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_1
     - 2287.0
     - 768.0
   * - 40
     - east
     - SCAN_IN[1]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_1
     - 2287.0
     - 646.0
   * - 41
     - east
     - SCAN_OUT[0]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_0
     - 2287.0
     - 524.0
   * - 42
     - east
     - SCAN_IN[0]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_0
     - 2287.0
     - 402.0
   * - 43
     - south
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_5
     - 1988.0
     - 105.0
   * - 44
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_9
     - 1866.0
     - 105.0
   * - 45
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_9
     - 1744.0
     - 105.0
   * - 46
     - south
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_5
     - 1622.0
     - 105.0
   * - 47
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_8
     - 1500.0
     - 105.0
   * - 48
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_8
     - 1378.0
     - 105.0
   * - 49
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_7
     - 1256.0
     - 105.0
   * - 50
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_7
     - 1134.0
     - 105.0
   * - 51
     - south
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_4
     - 1012.0
     - 105.0
   * - 52
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_6
     - 890.0
     - 105.0
   * - 53
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_6
     - 768.0
     - 105.0
   * - 54
     - south
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_4
     - 646.0
     - 105.0
   * - 55
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_5
     - 524.0
     - 105.0
   * - 56
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_5
     - 402.0
     - 105.0
