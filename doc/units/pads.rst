Pads
====

The chip sits in an 80-pin LQFP with 20 pads on each side of the die. The
top module ``argentite_chip`` holds the 80 pad cells and the core
``u_core``. Its 60 signal ports carry the names of the core's ports, and
each goes through exactly one pad. Inputs use ``sg13g2_IOPadIn``. Every
output uses ``sg13g2_IOPadOut30mA``, because board loads reach 8 pF. There
are five supply pads each of core VDD, core VSS, IO VDD and IO VSS, and the
IO supplies flank the RF DAC bank.

Names and order
---------------

Positions count from 0 to 19 along each side: east from south to north,
south from west to east, west from south to north and north from west to
east. Bus bits ascend in the same direction, so ``rfdac_data[0]`` is the
southernmost RF DAC data pad.

.. list-table::
   :header-rows: 1

   * - Pad
     - Instance
     - Example
   * - signal port
     - ``u_pad_<port>``
     - ``u_pad_clk_core``
   * - bit of a bus port
     - ``u_pad_<port>_<bit>``
     - ``u_pad_adc_data_13``
   * - supply
     - ``u_<supply>_<side><position>``, with supply one of ``vdd``,
       ``vss``, ``iovdd``, ``iovss`` and side one of ``n``, ``e``, ``s``,
       ``w``
     - ``u_iovss_e0``

Package pin 1 is at the north end of the west side, and the pins count
counter-clockwise seen from above, so each side's pins follow its pads
without crossing bond wires.

Supplies
--------

The pad cells' supply pins (``iovdd``, ``iovss``, ``vdd``, ``vss``) are
left unconnected in the RTL. The flow joins them to the pad ring and to the
core grid, adds the corner cells and fills the gaps. Supply pads carry a
``keep`` attribute so that synthesis does not remove them. Some of the
kit's supply pads break its design rules where they abut another pad, so
the flow must put an I/O filler between two adjacent pads (for example
``u_vdd_n8`` and ``u_vss_n9``).

Pinout
------

=====  ========  ===  ===================  ===================  ========================
Side   Position  Pin  Pad                  Cell                 Instance
=====  ========  ===  ===================  ===================  ========================
east   0         41   IOVSS                sg13g2_IOPadIOVss    ``u_iovss_e0``
east   1         42   IOVDD                sg13g2_IOPadIOVdd    ``u_iovdd_e1``
east   2         43   ``rfdac_data[0]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_0``
east   3         44   ``rfdac_data[1]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_1``
east   4         45   ``rfdac_data[2]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_2``
east   5         46   ``rfdac_data[3]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_3``
east   6         47   ``rfdac_data[4]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_4``
east   7         48   ``rfdac_data[5]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_5``
east   8         49   ``rfdac_data[6]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_6``
east   9         50   ``rfdac_clk``        sg13g2_IOPadOut30mA  ``u_pad_rfdac_clk``
east   10        51   ``rfdac_data[7]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_7``
east   11        52   ``rfdac_data[8]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_8``
east   12        53   ``rfdac_data[9]``    sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_9``
east   13        54   ``rfdac_data[10]``   sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_10``
east   14        55   ``rfdac_data[11]``   sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_11``
east   15        56   ``rfdac_data[12]``   sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_12``
east   16        57   ``rfdac_data[13]``   sg13g2_IOPadOut30mA  ``u_pad_rfdac_data_13``
east   17        58   IOVDD                sg13g2_IOPadIOVdd    ``u_iovdd_e17``
east   18        59   IOVSS                sg13g2_IOPadIOVss    ``u_iovss_e18``
east   19        60   VSS                  sg13g2_IOPadVss      ``u_vss_e19``
south  0         21   VDD                  sg13g2_IOPadVdd      ``u_vdd_s0``
south  1         22   VSS                  sg13g2_IOPadVss      ``u_vss_s1``
south  2         23   ``adc_sclk``         sg13g2_IOPadOut30mA  ``u_pad_adc_sclk``
south  3         24   IOVDD                sg13g2_IOPadIOVdd    ``u_iovdd_s3``
south  4         25   ``adc_data[0]``      sg13g2_IOPadIn       ``u_pad_adc_data_0``
south  5         26   ``adc_data[1]``      sg13g2_IOPadIn       ``u_pad_adc_data_1``
south  6         27   ``adc_data[2]``      sg13g2_IOPadIn       ``u_pad_adc_data_2``
south  7         28   ``adc_data[3]``      sg13g2_IOPadIn       ``u_pad_adc_data_3``
south  8         29   ``adc_data[4]``      sg13g2_IOPadIn       ``u_pad_adc_data_4``
south  9         30   ``adc_data[5]``      sg13g2_IOPadIn       ``u_pad_adc_data_5``
south  10        31   ``adc_data[6]``      sg13g2_IOPadIn       ``u_pad_adc_data_6``
south  11        32   ``adc_dclk``         sg13g2_IOPadIn       ``u_pad_adc_dclk``
south  12        33   ``adc_data[7]``      sg13g2_IOPadIn       ``u_pad_adc_data_7``
south  13        34   ``adc_data[8]``      sg13g2_IOPadIn       ``u_pad_adc_data_8``
south  14        35   ``adc_data[9]``      sg13g2_IOPadIn       ``u_pad_adc_data_9``
south  15        36   ``adc_data[10]``     sg13g2_IOPadIn       ``u_pad_adc_data_10``
south  16        37   ``adc_data[11]``     sg13g2_IOPadIn       ``u_pad_adc_data_11``
south  17        38   ``adc_data[12]``     sg13g2_IOPadIn       ``u_pad_adc_data_12``
south  18        39   ``adc_data[13]``     sg13g2_IOPadIn       ``u_pad_adc_data_13``
south  19        40   ``adc_ovr``          sg13g2_IOPadIn       ``u_pad_adc_ovr``
west   0         20   ``envdac_data[0]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_0``
west   1         19   ``envdac_data[1]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_1``
west   2         18   ``envdac_data[2]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_2``
west   3         17   ``envdac_data[3]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_3``
west   4         16   ``envdac_data[4]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_4``
west   5         15   ``envdac_data[5]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_5``
west   6         14   ``envdac_clk``       sg13g2_IOPadOut30mA  ``u_pad_envdac_clk``
west   7         13   ``envdac_data[6]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_6``
west   8         12   ``envdac_data[7]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_7``
west   9         11   ``envdac_data[8]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_8``
west   10        10   ``envdac_data[9]``   sg13g2_IOPadOut30mA  ``u_pad_envdac_data_9``
west   11        9    ``envdac_data[10]``  sg13g2_IOPadOut30mA  ``u_pad_envdac_data_10``
west   12        8    ``envdac_data[11]``  sg13g2_IOPadOut30mA  ``u_pad_envdac_data_11``
west   13        7    IOVSS                sg13g2_IOPadIOVss    ``u_iovss_w13``
west   14        6    VSS                  sg13g2_IOPadVss      ``u_vss_w14``
west   15        5    VDD                  sg13g2_IOPadVdd      ``u_vdd_w15``
west   16        4    ``bb_i``             sg13g2_IOPadIn       ``u_pad_bb_i``
west   17        3    ``bb_clk``           sg13g2_IOPadIn       ``u_pad_bb_clk``
west   18        2    ``bb_q``             sg13g2_IOPadIn       ``u_pad_bb_q``
west   19        1    ``bb_frame``         sg13g2_IOPadIn       ``u_pad_bb_frame``
north  0         80   ``test_mode``        sg13g2_IOPadIn       ``u_pad_test_mode``
north  1         79   ``scan_en``          sg13g2_IOPadIn       ``u_pad_scan_en``
north  2         78   ``rst_n``            sg13g2_IOPadIn       ``u_pad_rst_n``
north  3         77   IOVDD                sg13g2_IOPadIOVdd    ``u_iovdd_n3``
north  4         76   IOVSS                sg13g2_IOPadIOVss    ``u_iovss_n4``
north  5         75   VDD                  sg13g2_IOPadVdd      ``u_vdd_n5``
north  6         74   VSS                  sg13g2_IOPadVss      ``u_vss_n6``
north  7         73   ``clk_core``         sg13g2_IOPadIn       ``u_pad_clk_core``
north  8         72   VDD                  sg13g2_IOPadVdd      ``u_vdd_n8``
north  9         71   VSS                  sg13g2_IOPadVss      ``u_vss_n9``
north  10        70   ``spi_sclk``         sg13g2_IOPadIn       ``u_pad_spi_sclk``
north  11        69   ``spi_cs_n``         sg13g2_IOPadIn       ``u_pad_spi_cs_n``
north  12        68   ``spi_mosi``         sg13g2_IOPadIn       ``u_pad_spi_mosi``
north  13        67   ``spi_miso``         sg13g2_IOPadOut30mA  ``u_pad_spi_miso``
north  14        66   IOVDD                sg13g2_IOPadIOVdd    ``u_iovdd_n14``
north  15        65   IOVSS                sg13g2_IOPadIOVss    ``u_iovss_n15``
north  16        64   VDD                  sg13g2_IOPadVdd      ``u_vdd_n16``
north  17        63   ``irq``              sg13g2_IOPadOut30mA  ``u_pad_irq``
north  18        62   ``tx_mute``          sg13g2_IOPadIn       ``u_pad_tx_mute``
north  19        61   ``pa_fault``         sg13g2_IOPadIn       ``u_pad_pa_fault``
=====  ========  ===  ===================  ===================  ========================
