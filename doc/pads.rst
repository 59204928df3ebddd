Pad list
========

This file is written by ``flow/pad_list.py`` from ``build/osoyoos_corr/final.def``. Pads are numbered round the die from its lower-left corner: the west side from south to north, the north side from west to east, the east side from north to south and the south side from east to west. The die is 2388.96 x 2388.96 um, and the coordinates are the bond-pad centres.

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
     - 401.0
   * - 2
     - west
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_0
     - 105.0
     - 522.0
   * - 3
     - west
     - RST_N
     - sg13g2_IOPadIn
     - u_pad_RST_N
     - 105.0
     - 643.0
   * - 4
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_0
     - 105.0
     - 764.0
   * - 5
     - west
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_0
     - 105.0
     - 885.0
   * - 6
     - west
     - SAMPLE_CLK
     - sg13g2_IOPadIn
     - u_pad_SAMPLE_CLK
     - 105.0
     - 1006.0
   * - 7
     - west
     - I[0]
     - sg13g2_IOPadIn
     - u_pad_I_0
     - 105.0
     - 1127.0
   * - 8
     - west
     - I[1]
     - sg13g2_IOPadIn
     - u_pad_I_1
     - 105.0
     - 1248.0
   * - 9
     - west
     - Q[0]
     - sg13g2_IOPadIn
     - u_pad_Q_0
     - 105.0
     - 1369.0
   * - 10
     - west
     - Q[1]
     - sg13g2_IOPadIn
     - u_pad_Q_1
     - 105.0
     - 1490.0
   * - 11
     - west
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_0
     - 105.0
     - 1611.0
   * - 12
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_1
     - 105.0
     - 1732.0
   * - 13
     - west
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_1
     - 105.0
     - 1853.0
   * - 14
     - west
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_2
     - 105.0
     - 1974.0
   * - 15
     - north
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_2
     - 401.0
     - 2283.0
   * - 16
     - north
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_3
     - 522.0
     - 2283.0
   * - 17
     - north
     - SCLK
     - sg13g2_IOPadIn
     - u_pad_SCLK
     - 643.0
     - 2283.0
   * - 18
     - north
     - CS_N
     - sg13g2_IOPadIn
     - u_pad_CS_N
     - 764.0
     - 2283.0
   * - 19
     - north
     - MOSI
     - sg13g2_IOPadIn
     - u_pad_MOSI
     - 885.0
     - 2283.0
   * - 20
     - north
     - MISO
     - sg13g2_IOPadOut16mA
     - u_pad_MISO
     - 1006.0
     - 2283.0
   * - 21
     - north
     - IRQ
     - sg13g2_IOPadOut16mA
     - u_pad_IRQ
     - 1127.0
     - 2283.0
   * - 22
     - north
     - EPOCH
     - sg13g2_IOPadOut16mA
     - u_pad_EPOCH
     - 1248.0
     - 2283.0
   * - 23
     - north
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_1
     - 1369.0
     - 2283.0
   * - 24
     - north
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_1
     - 1490.0
     - 2283.0
   * - 25
     - north
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_3
     - 1611.0
     - 2283.0
   * - 26
     - north
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_4
     - 1732.0
     - 2283.0
   * - 27
     - north
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_2
     - 1853.0
     - 2283.0
   * - 28
     - north
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_2
     - 1974.0
     - 2283.0
   * - 29
     - east
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_3
     - 2283.0
     - 1974.0
   * - 30
     - east
     - BIST_DONE
     - sg13g2_IOPadOut16mA
     - u_pad_BIST_DONE
     - 2283.0
     - 1853.0
   * - 31
     - east
     - SCAN_EN
     - sg13g2_IOPadIn
     - u_pad_SCAN_EN
     - 2283.0
     - 1732.0
   * - 32
     - east
     - TEST_MODE
     - sg13g2_IOPadIn
     - u_pad_TEST_MODE
     - 2283.0
     - 1611.0
   * - 33
     - east
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_3
     - 2283.0
     - 1490.0
   * - 34
     - east
     - SCAN_OUT[3]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_3
     - 2283.0
     - 1369.0
   * - 35
     - east
     - SCAN_IN[3]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_3
     - 2283.0
     - 1248.0
   * - 36
     - east
     - SCAN_OUT[2]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_2
     - 2283.0
     - 1127.0
   * - 37
     - east
     - SCAN_IN[2]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_2
     - 2283.0
     - 1006.0
   * - 38
     - east
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_4
     - 2283.0
     - 885.0
   * - 39
     - east
     - SCAN_OUT[1]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_1
     - 2283.0
     - 764.0
   * - 40
     - east
     - SCAN_IN[1]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_1
     - 2283.0
     - 643.0
   * - 41
     - east
     - SCAN_OUT[0]
     - sg13g2_IOPadOut16mA
     - u_pad_SCAN_OUT_0
     - 2283.0
     - 522.0
   * - 42
     - east
     - SCAN_IN[0]
     - sg13g2_IOPadIn
     - u_pad_SCAN_IN_0
     - 2283.0
     - 401.0
   * - 43
     - south
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_5
     - 1974.0
     - 105.0
   * - 44
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_9
     - 1853.0
     - 105.0
   * - 45
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_9
     - 1732.0
     - 105.0
   * - 46
     - south
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_5
     - 1611.0
     - 105.0
   * - 47
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_8
     - 1490.0
     - 105.0
   * - 48
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_8
     - 1369.0
     - 105.0
   * - 49
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_7
     - 1248.0
     - 105.0
   * - 50
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_7
     - 1127.0
     - 105.0
   * - 51
     - south
     - IOVSS
     - sg13g2_IOPadIOVss
     - u_pad_iovss_4
     - 1006.0
     - 105.0
   * - 52
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_6
     - 885.0
     - 105.0
   * - 53
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_6
     - 764.0
     - 105.0
   * - 54
     - south
     - IOVDD
     - sg13g2_IOPadIOVdd
     - u_pad_iovdd_4
     - 643.0
     - 105.0
   * - 55
     - south
     - VSS
     - sg13g2_IOPadVss
     - u_pad_vss_5
     - 522.0
     - 105.0
   * - 56
     - south
     - VDD
     - sg13g2_IOPadVdd
     - u_pad_vdd_5
     - 401.0
     - 105.0
