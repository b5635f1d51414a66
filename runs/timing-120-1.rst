Timing 120, first
=================

The signed-off 115 MHz grade of revision B (``build/eco/final``, ECO round 3 of release 2.0) timed at the 120 MHz
period (8.3333 ns, 3% setup uncertainty 0.250 ns, 50 ps hold) to size the rounds that take it on to 120 MHz.
``make time-120`` runs ``scripts/time_period.tcl`` once for each corner and mode, each in a session of its own, with
the parasitics that `signoff` extracted from that database in its sign-off at ``alrescha_eco115``
(``build/signoff/alrescha_eco115/parasitics``, the working build of release 2.0, whose DEFs run release-4 found equal
to its clean build). The classes are those of run timing-115; the script now also prints the mismatch loop's own
worst setup path, whatever its margin.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - slow, `func`
     - -0.233 ns
     - -11.995 ns
     - 104
     - +0.239 ns
   * - fast, `func`
     - +3.197 ns
     - 0
     - 0
     - +0.085 ns
   * - slow, `shift`
     - +6.094 ns
     - 0
     - 0
     - +0.239 ns
   * - fast, `shift`
     - +7.361 ns
     - 0
     - 0
     - +0.027 ns

At the slow corner in functional mode, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - 0 to 0.3 ns
     - TNS
     - Worst
   * - calibration table
     - 44
     - 102
     - -6.207 ns
     - -0.233 ns
   * - direction and fill
     - 58
     - 63
     - -5.776 ns
     - -0.226 ns
   * - line-store read
     - 2
     - 37
     - -0.012 ns
     - -0.006 ns
   * - mismatch loop
     - 0
     - 6
     - 0
     - +0.268 ns
   * - other units
     - 0
     - 3
     - 0
     - +0.191 ns

By start and end unit, the failing endpoints are 44 inside ``u_calib``, 55 from ``u_window`` into ``u_direction``, 3
inside ``u_direction`` and 2 from ``u_line_store`` into ``u_normalize``. Hold does not depend on the period, so the
fast corner's +0.085 ns and the shift mode's +0.027 ns (this script, `signoff` gave +0.034 ns) are those of the
115 MHz grade.

Mismatch loop
-------------

The loop's worst path runs from ``u_mismatch.stage_sum[1]`` to ``u_mismatch.g_acc[1].value[4]`` with +0.268 ns at the
slow corner, close to the +0.27 ns expected from its +0.620 ns at 115 MHz. It stays two cycles, and no round needs
to touch it.

Calibration table
-----------------

All 44 failing endpoints are bits of the host read register ``u_calib.host_word``, read from ``u_calib.u_ram0``. The
worst::

    clock network delay at u_ram0 A_CLK                       2.462 ns
    u_ram0 A_DOUT[9], 0.038 pF                          6.839  9.301
    wire12567 sg13g2_buf_4, 0.067 pF                    0.243  9.544
    wire12566 sg13g2_buf_4, 0.088 pF, fanout 2          0.297  9.841
    _38224_ sg13g2_mux2_1                               0.232 10.073
    capture clock at host_word[9] CLK 2.027 ns, setup 0.325, uncertainty 0.250, CRPR 0.054
    slack                                                     -0.233 ns

The macro sits at x = 69 to 853 um along the south edge, and the register's read multiplexer at x = 987 um, beside
``u_ram1``: the data crosses about 630 um in two wire buffers that the repair after routing spaced along the net. The
macro is clocked 0.44 ns after the register, and the tree is frozen. The wire's own RC is small at this length, so
the diagnosis is the chain itself: one strong buffer at the macro pin drives the whole net faster than two weak ones
in series, and a lighter load on the pin lowers the macro's clock-to-output (6.78 ns at 0.005 pF in the slow view,
6.84 ns at 0.038 pF, both with the 5% derate).

Direction and fill
------------------

The worst direction path is ``u_window.out_green`` to ``u_direction.stage1_vertical[46]`` (-0.226 ns), 37 gates deep
through sg13g2_nand2_1, o21ai_1, a21oi_1 and xnor2_1, most of them one size only. The last sg13g2_o21ai_1 drives
0.031 pF with a 0.504 ns edge, which takes 0.483 ns and raises the flop's setup time to 0.467 ns (0.33 ns with a
sharp edge). The second worst, ``u_window.centre[2][1]`` to ``u_direction.stage1_north[6]`` (-0.212 ns), has edges of
0.17 to 0.26 ns at a dozen sg13g2_a21oi_1 and o21ai_1 outputs. The launch clocks of ``u_window`` arrive 0.18 to
0.20 ns after the capture clocks of ``u_direction``. The diagnosis is slow edges at one-size drivers first and
small gates second: buffering each driver with an edge over 0.3 ns on a near-failing path at its pin, then sizing.

Line-store read
---------------

Two endpoints in ``u_normalize`` miss by 6 ps from the line store's read data. They are left to the sizing round.

Sizing the rounds
-----------------

A trial in a scratch session (not kept), on this database and these parasitics with placement estimates on the nets
that change: buffering the 43 drivers with an edge over 0.3 ns on paths within 0.15 ns brought TNS from -11.99 to
-10.14 ns, and sizing after it (repair_timing without buffering) to -0.134 ns WNS, with only ``host_word`` endpoints
left. repair_timing with its buffering moves crashed in its buffer removal (signal 11 in
``rsz::Resizer::estimateSlewsAfterBufferRemoval``), and sizing in the same session as the 43 new buffers stopped on
GRT-0703 in the incremental global route. The rounds are therefore one purpose each: buffers at slow drivers (round
4), the calibration read wires (round 5), sizing (round 6), each on the previous round's extracted layout.
