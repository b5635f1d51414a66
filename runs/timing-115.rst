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
The capture register's clock arrives 0.175 ns before the macro's::

    1.820    1.820   clock network delay (propagated)
    6.848    8.668 ^ u_calib.u_ram0.u_macro/A_DOUT[28] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.244    8.913 ^ wire12755/X (sg13g2_buf_4)
    0.290    9.202 ^ wire12754/X (sg13g2_buf_4)
    0.422    9.624 v _55096_/Y (sg13g2_a21oi_1)
    0.236    9.861 ^ _55097_/Y (sg13g2_a22oi_1)
             9.861   data arrival time
    1.645   10.341   clock network delay (propagated)
   -0.261   10.080   clock uncertainty
   -0.363    9.751   library setup time
            -0.110   slack (VIOLATED)

Direction
---------

Three paths run from ``u_window.out_green`` through about 40 gates of the direction unit's first stage into
``u_direction.stage1_vertical``. Here too the launch clock arrives 0.24 ns after the capture clock, and a few weak
gates on the path (a ``sg13g2_nor2b_1`` driving 0.027 pF at a 0.358 ns slew, a ``sg13g2_buf_1`` after a
``sg13g2_buf_8``) cost most of the miss::

    0.480    2.309 v u_window.out_green$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.319    3.775 ^ _40609_/Y (sg13g2_nor2b_1)
    0.288    9.321 ^ place10334/X (sg13g2_buf_1)
    0.197    9.730 ^ _41190_/Y (sg13g2_o21ai_1)
             9.733   data arrival time
    1.588   10.283   clock network delay (propagated)
            -0.073   slack (VIOLATED)

Neither class runs through the wires between the line-store channel and the main band, and no line-store read path
comes within 0.3 ns of failing, so the placement was left as it is (Alrescha-HDR Specification, section Floorplan).
Both classes can be mended by resizing the weak drivers on the paths, with the registers, macros and clock tree held.
That is round 1 (run eco-1).
