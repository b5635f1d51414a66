Sign-off C 3
============

Revision C's sixth sign-off, ``make c-gds`` then ``make signoff-c RECORD=--record`` in the clean clone of sign-off
C 1 at commit 8661480, where only the electrical fix stage and what follows it were run again (the fix stage's
stamp changed; synthesis to the repaired route are those of sign-off C 2). 8 threads.

What changed
------------

Sign-off C 2 left the calibration macro 0.078 to 0.206 ns ahead of its 192 read capture flops against the 0.2 ns
window. Reading its routed layout (the check's own extraction) showed why: the capture flops form three groups by
clock gate, and the host gate's 64 flops came 0.09 ns ahead of the two table gates' (2.205 to 2.243 ns against 2.302
to 2.337 ns), although the tree had levelled them on its estimates (2.501 to 2.561 against 2.563 ns). The spread
left the macro 0.07 ns of its window. Re-extracting with the flow's own scaling (capacitance x1.12, nominal
resistance) moved the macro's lead by 2 ps only, so the difference between the fix stage's reading and the check's
comes from the new nets being estimated and the rerouting, not from the extraction.

The fix stage (``flow/scripts/fix.tcl``, level-gated, and ``flow/scripts/clock_balance_routed.tcl``) now levels each
macro's capture gates again on the extracted wires, and sets each macro's clock to the middle of its window, first by
the size of the macro's own delay buffer and then, for a macro still too far ahead, by a buffer at its clock pin::

    fix: fix_capgate_114858 sg13g2_buf_16 at the clock pin of u_calib.u_clock_gate_host.u_cell, its flops 2.294 to 2.327 ns, before 2.192 to 2.225, against 2.323 ns
    fix: u_calib.u_ram0.u_macro clock 2.112 ns (2.112 before, aim 2.183), capture flops 2.289 to 2.327 ns, leads them by 0.177 to 0.215 ns, 0.152 to 0.190 as the check reads
    fix: u_calib.u_ram0.u_macro clock on fix_macrobuf_9214951 sg13g2_buf_1, 2.193 ns, leads its capture flops by 0.095 to 0.134 ns, 0.070 to 0.109 as the check reads
    eco: cells added 164, resized 0, moved 0, removed 0

Result
------

::

    SIGNOFF PASS alrescha_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_clock: u_calib.u_ram0.u_macro clock 2.261 ns, 192 capture flops 2.303 to 2.402 ns, leads them by 0.042 to 0.141 ns (window 0.000 to 0.200): PASS
    check_clock: u_line_store.u_ram0.u_macro clock 2.074 ns, 128 capture flops 2.138 to 2.169 ns, leads them by 0.064 to 0.095 ns (window 0.000 to 0.200): PASS
    check_clock: u_line_store.u_ram1.u_macro clock 2.045 ns, 128 capture flops 2.116 to 2.143 ns, leads them by 0.071 to 0.097 ns (window 0.000 to 0.200): PASS
    check_clock: slow insertion 2.578 ns (target 2.700), skew 0.564 ns (target 0.600): PASS
    check_clock: fast insertion 1.069 ns (target 2.700), skew 0.227 ns (target 0.600): PASS
    heavy_edge: PASS, 1.256 nF of decap inserted, 1.234 nF required

``make signoff-c`` exited 0: every own check of the level passed (clock at both corners, floorplan and decap, the
floorplan's bad inputs, heavy-edge decap, scan shift through the eight chains, macro reset, four-state reset, the
SDC period of the source and the hand-off SDC, the line-store reset test, and the clock check's bad input).

.. list-table::
   :header-rows: 1

   * - Figure (`signoff`)
     - Sign-off C 2 (6686be1)
     - Sign-off C 3 (8661480)
   * - Setup slow, fast
     - +0.099, +3.230 ns
     - +0.099, +3.228 ns
   * - Hold fast, slow
     - +0.095, +0.301 ns
     - +0.061, +0.175 ns (u_regs.tab_wdata[19] to the calibration macro's A_DIN[51], whose clock is 0.13 ns later)
   * - Shift setup, hold
     - +5.372, +0.061 ns
     - +5.374, +0.061 ns
   * - Power (clock, flops, logic, macros)
     - 38.96 mW (8.26, 14.39, 8.47, 7.85)
     - 38.99 mW (8.29, 14.39, 8.47, 7.85)
   * - IR drop
     - 0.090%
     - 0.090% (1.08 mV)
   * - Calibration macro ahead of its capture flops, slow and fast
     - 0.078 to 0.206 ns (FAIL), fast inside
     - 0.042 to 0.141 ns, 0.020 to 0.070 ns

The calibration capture flops spread 0.10 ns once routed against 0.04 ns in the fix stage's reading; the window
holds with 0.04 ns to spare at its late end and 0.06 ns at its early end. The run's 17 figures replace revision C's
rows in ``runs/signoff.csv``; revision B's rows were compared unchanged.
