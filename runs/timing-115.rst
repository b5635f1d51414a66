Timing 115
==========

The routed base revision was timed at the 115 MHz period (8.6957 ns, 3% setup uncertainty rounded up to 0.261 ns)
to size the timing ECO. ``make time-115`` runs ``scripts/time_period.tcl`` once for each corner and mode, each in a
session of its own, on the base's final database with the parasitics that `signoff` extracted from it in the base
revision's sign-off (``build/signoff/alrescha/parasitics``). The layout is the one built by ``make signoff`` on a clean
clone of commit b679c92, the frozen base. Its DEF equals that of the layout of commit 3252ca3 (signoff-3), and
``strmcmp`` found no difference between the two GDS files. At 110 MHz the same script gives the sign-off's +0.273 ns.

Endpoints are sorted into classes by the unit names that the registers keep: a path that starts in the line store
or in a calibration macro belongs to that class, a path inside the mismatch loop to the loop, and one that starts or
ends in direction or fill to that class. Ports are their own class.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - slow, `func`
     - -0.110 ns
     - -0.465 ns
     - 8
     - +0.299 ns
   * - fast, `func`
     - +3.254 ns
     - 0
     - 0
     - +0.072 ns
   * - slow, `shift`
     - +5.657 ns
     - 0
     - 0
     - +0.299 ns
   * - fast, `shift`
     - +7.202 ns
     - 0
     - 0
     - +0.072 ns

At the slow corner in functional mode, by class (the last two columns count endpoints that pass by less than 0.3 ns,
and the worst slack of the class):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - 0 to 0.3 ns
     - TNS
     - Worst
   * - calibration table
     - 5
     - 47
     - -0.345 ns
     - -0.110 ns
   * - direction and fill
     - 3
     - 39
     - -0.120 ns
     - -0.073 ns
   * - line-store read
     - 0
     - 0
     -
     - over +0.3 ns
   * - mismatch loop
     - 0
     - 0
     -
     - over +0.3 ns
   * - ports
     - 0
     - 0
     -
     - over +0.3 ns

Eight endpoints fail, far inside the ECO's budget of 4% of the base's 39,775 placed standard cells (1,591).

Calibration table
-----------------

The five worst paths run from ``u_calib.u_ram0.u_macro/A_DOUT`` to the host read register ``u_calib.host_word``.
The macro's clock-to-output is 6.85 ns at the slow corner, and the read data pass two wire buffers that the repair
after routing placed on the long A_DOUT nets, then a ``sg13g2_a21oi_1`` that drives 0.040 pF with a 0.405 ns slew.
The capture register's clock arrives 0.175 ns before the macro's. The worst path in full::

    Startpoint: u_calib.u_ram0.u_macro
                (rising edge-triggered flip-flop clocked by clk_pix)
    Endpoint: u_calib.host_word[28]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_pix)
    Path Group: clk_pix
    Path Type: max

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_pix (rise edge)
                                1.820    1.820   clock network delay (propagated)
                       0.212    0.000    1.820 ^ u_calib.u_ram0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    0.020    0.089    6.848    8.668 ^ u_calib.u_ram0.u_macro/A_DOUT[28] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    0.085    0.157    0.244    8.913 ^ wire12755/X (sg13g2_buf_4)
         2    0.064    0.126    0.290    9.202 ^ wire12754/X (sg13g2_buf_4)
         1    0.040    0.405    0.422    9.624 v _55096_/Y (sg13g2_a21oi_1)
         1    0.004    0.161    0.236    9.861 ^ _55097_/Y (sg13g2_a22oi_1)
                       0.161    0.000    9.861 ^ u_calib.host_word[28]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                         9.861   data arrival time

                                8.696    8.696   clock clk_pix (rise edge)
                                1.645   10.341   clock network delay (propagated)
                               -0.261   10.080   clock uncertainty
                                0.034   10.114   clock reconvergence pessimism
                                        10.114 ^ u_calib.host_word[28]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               -0.363    9.751   library setup time
                                         9.751   data required time
    ---------------------------------------------------------------------------------
                                         9.751   data required time
                                        -9.861   data arrival time
    ---------------------------------------------------------------------------------
                                        -0.110   slack (VIOLATED)

Direction
---------

Three paths run from ``u_window.out_green`` through about 40 gates of the direction unit's first stage into
``u_direction.stage1_vertical``. Here too the launch clock arrives 0.24 ns after the capture clock, and a few weak
gates on the path (a ``sg13g2_nor2b_1`` driving 0.027 pF at a 0.358 ns slew, a ``sg13g2_buf_1`` after a
``sg13g2_buf_8``) cost most of the miss. The worst path in full::

    Startpoint: u_window.out_green$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_pix)
    Endpoint: u_direction.stage1_vertical[24]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_pix)
    Path Group: clk_pix
    Path Type: max

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_pix (rise edge)
                                1.830    1.830   clock network delay (propagated)
                       0.035    0.000    1.830 ^ u_window.out_green$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7    0.047    0.155    0.480    2.309 v u_window.out_green$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         8    0.041    0.051    0.203    2.512 v place11296/X (sg13g2_buf_8)
         7    0.030    0.161    0.219    2.731 v place11282/X (sg13g2_buf_1)
         2    0.017    0.322    0.355    3.086 ^ _39815_/Y (sg13g2_o21ai_1)
         2    0.008    0.127    0.217    3.303 v _40603_/Y (sg13g2_nand2_1)
         2    0.007    0.057    0.082    3.385 ^ _40606_/Y (sg13g2_nand2_2)
         2    0.006    0.055    0.072    3.456 v _40608_/Y (sg13g2_nor2_1)
         2    0.027    0.358    0.319    3.775 ^ _40609_/Y (sg13g2_nor2b_1)
         1    0.004    0.090    0.137    3.912 v _40611_/Y (sg13g2_nor2_1)
         2    0.013    0.197    0.204    4.116 ^ _40612_/Y (sg13g2_nor2_1)
         2    0.011    0.192    0.244    4.360 ^ _40714_/Y (sg13g2_xnor2_1)
         2    0.009    0.131    0.199    4.559 v _40733_/Y (sg13g2_xnor2_1)
         2    0.011    0.211    0.145    4.704 ^ _40734_/Y (sg13g2_o21ai_1)
         2    0.022    0.252    0.294    4.998 v _40736_/Y (sg13g2_o21ai_1)
         2    0.007    0.064    0.272    5.270 v _40743_/X (sg13g2_a21o_1)
         2    0.007    0.071    0.080    5.350 ^ _40749_/Y (sg13g2_nand2_1)
         2    0.009    0.109    0.132    5.481 v _40751_/Y (sg13g2_nand2_1)
         2    0.011    0.078    0.235    5.717 v _40759_/X (sg13g2_a21o_1)
         1    0.004    0.055    0.071    5.788 ^ _40762_/Y (sg13g2_nand2_1)
         2    0.021    0.219    0.225    6.013 v _40763_/Y (sg13g2_nand2b_1)
         2    0.009    0.069    0.268    6.281 v _40770_/X (sg13g2_a21o_1)
         2    0.007    0.068    0.091    6.372 ^ _40772_/Y (sg13g2_nand2b_1)
         1    0.006    0.078    0.103    6.474 v _40774_/Y (sg13g2_nand2_1)
         2    0.051    0.088    0.184    6.658 v place10489/X (sg13g2_buf_4)
         1    0.004    0.076    0.088    6.746 ^ _40776_/Y (sg13g2_nand2_1)
         2    0.017    0.177    0.201    6.947 v _40777_/Y (sg13g2_nand2b_1)
         2    0.008    0.069    0.100    7.047 ^ _40782_/Y (sg13g2_nand2_2)
         2    0.011    0.164    0.149    7.195 v _40783_/Y (sg13g2_a22oi_1)
         1    0.003    0.064    0.095    7.290 ^ _40805_/Y (sg13g2_nand2_1)
         2    0.009    0.162    0.178    7.468 v _40822_/Y (sg13g2_nand3_1)
         2    0.007    0.090    0.131    7.599 ^ _40843_/Y (sg13g2_nand4_1)
         2    0.011    0.193    0.213    7.812 v _40861_/Y (sg13g2_nand3_1)
         1    0.004    0.081    0.120    7.932 ^ _40883_/Y (sg13g2_nand3_1)
         2    0.007    0.089    0.117    8.050 v _40886_/Y (sg13g2_nand2_1)
         2    0.008    0.085    0.096    8.146 ^ _40902_/Y (sg13g2_nand2_1)
         2    0.007    0.136    0.163    8.309 v _40918_/Y (sg13g2_nand3_1)
         1    0.004    0.080    0.097    8.406 ^ _40924_/Y (sg13g2_nand3_1)
         1    0.007    0.089    0.116    8.522 v _40930_/Y (sg13g2_nand2_1)
         2    0.007    0.033    0.144    8.666 v place10360/X (sg13g2_buf_4)
         2    0.025    0.163    0.148    8.814 ^ _41120_/Y (sg13g2_inv_1)
         5    0.105    0.105    0.220    9.033 ^ place10335/X (sg13g2_buf_8)
         4    0.029    0.191    0.288    9.321 ^ place10334/X (sg13g2_buf_1)
         1    0.006    0.138    0.212    9.533 v _41189_/Y (sg13g2_nand3b_1)
         1    0.018    0.318    0.197    9.730 ^ _41190_/Y (sg13g2_o21ai_1)
                       0.318    0.002    9.733 ^ u_direction.stage1_vertical[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                         9.733   data arrival time

                                8.696    8.696   clock clk_pix (rise edge)
                                1.588   10.283   clock network delay (propagated)
                               -0.261   10.022   clock uncertainty
                                0.054   10.076   clock reconvergence pessimism
                                        10.076 ^ u_direction.stage1_vertical[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                               -0.416    9.660   library setup time
                                         9.660   data required time
    ---------------------------------------------------------------------------------
                                         9.660   data required time
                                        -9.733   data arrival time
    ---------------------------------------------------------------------------------
                                        -0.073   slack (VIOLATED)

Neither class runs through the wires between the line-store channel and the main band, and no line-store read path
comes within 0.3 ns of failing, so the placement was left as it is (Alrescha-HDR Specification, section Floorplan).
Both classes can be mended by resizing the weak drivers on the paths, with the registers, macros and clock tree held.
That is round 1 (run eco-1).
