Sign-off 2
==========

``make signoff RECORD=--record`` on commit acf9375, in a clean worktree whose placement and clock tree came from
commit deab719 (rows cut 4 um from the macros) and whose routing came from the same ``route.tcl``; the stamps
reran only the new repair after routing, the stream, the views, ``signoff`` in full (without IHP's extra DRC
rules) and the project's own checks. ``signoff`` took 13 minutes. The worktree had no locked limits beside it, so
lock read N/A there; CI runs it.

Verdict::

    SIGNOFF FAIL alrescha (not signed off): 25 passed; failed: drc, clocks, electrical, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Three of the four failures were pending rows with nothing left under them, which `signoff` asks to remove::

    fail pending/*: nothing fails under the pending row alrescha:electrical: remove the row
    fail pending/rule/NW.b1: nothing fails under the pending row alrescha:drc:rule/NW.b1: remove the row
    fail pending/*: nothing fails under the pending row alrescha:record: remove the row

So DRC (main rules), electrical and the record passed. The one real miss::

    fail slew/func/typ_1p20V_25C: 169.03 ps (at most 150), u_regs.snap_knee[9]$_DFFE_PP_/CLK; 1 of 3325 pins over

The register sits on ``clknet_3_1_0_clk_reg_root12800``, a branch of the register clock's tree that also drives
five sg13g2_buf_16 inputs and a dummy load, so its clock pin sees the slow edge of that net. Fifteen registers of
all clocks sit on such branch nets; this one is the only one over the limit. The repair after routing now gives
each of them its own buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1 (2f22572)
     - Sign-off 2 (acf9375)
   * - Setup slack, slow corner, functional
     - +0.310 ns
     - +0.273 ns
   * - Hold slack, fast corner
     - +0.020 ns
     - +0.072 ns
   * - Setup slack, shift mode
     - +5.386 ns
     - +5.646 ns
   * - Electrical misses
     - 18 slew, 14 capacitance
     - none
   * - DRC markers (main rules)
     - 4 (NW.b1)
     - 0
   * - Clock pin slew, typical
     - 104 ps
     - 169 ps (one pin)
   * - `clk_pix` latency and skew (sign-off)
     - 1.710 ns, 0.413 ns
     - 1.718 ns, 0.408 ns
   * - Utilization
     - 58.2%
     - 58.1%
   * - Power, workload at 110 MHz
     - 32.36 mW
     - 31.24 mW
   * - Static IR drop
     - 0.067%
     - 0.053% (0.63 mV)

The project's own checks all passed on this layout: ``check-clock`` (on the clock-tree database: insertion
2.317 ns and skew 0.438 ns at the slow corner, 1.272 ns and 0.281 ns at the fast one), ``check-floorplan``,
``check-scan`` (eight chains of 427 to 428 and 332 flops) with its bad-input test, the macro fan-in reset check
and the four-state reset check on the final netlist.
