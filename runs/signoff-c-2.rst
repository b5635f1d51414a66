Sign-off C 2
============

Revision C's fourth and fifth sign-offs, each ``make signoff-c RECORD=--record`` in the clean clone of sign-off C 1
after ``make c-gds`` had rerun its electrical fix stage. The fourth is the first SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth (92529fa)
     - Fifth (6686be1)
   * - `signoff`
     - PASS, 29 checks
     - PASS, 29 checks; its figures are the level's rows in runs/signoff.csv
   * - Power on the video window (clock, flops, logic, macros)
     - 38.96 mW (8.26, 14.39, 8.47, 7.85)
     - 38.96 mW (8.26, 14.39, 8.47, 7.85)
   * - Setup slow and fast, hold fast and slow
     - +0.099, +3.230 ns; +0.054, +0.159 ns
     - +0.099, +3.230 ns; +0.095, +0.301 ns
   * - Shift at 25 MHz, setup and hold
     - +5.376, +0.054 ns
     - +5.372, +0.061 ns
   * - Own clock check, routed, slow corner
     - insertion 2.579 ns, skew 0.565 ns; line-store macros 0.064 to 0.095 and 0.071 to 0.097 ns ahead of their
       capture flops; calibration macro FAIL, 0.055 ns behind its earliest capture flop and 0.077 ns ahead of its
       latest
     - insertion 2.578 ns, skew 0.563 ns; line-store macros as in the fourth; calibration macro FAIL, 0.078 to
       0.206 ns ahead of its capture flops; at the fast corner every macro inside the window, insertion 1.069 ns,
       skew 0.227 ns
   * - Heavy-edge decap
     - PASS: 1.256 nF inserted, 1.234 nF required
     - PASS: 1.256 nF inserted, 1.234 nF required
   * - Floorplan (41 items), decap total, floorplan bad inputs (5), scan shift (8 chains), macro reset, four-state
       reset, SDC period of the source and hand-off SDC, line-store reset test
     - PASS
     - PASS

The fourth run's electrical fix balanced 92 leaf nets with buf_4 and buf_8 only, which kept every clock pin's edge
within `signoff`'s 150 ps at the typical corner (worst 122.5 ps) and gave back setup (+0.059 to +0.099 ns). It also
gave the calibration macro's clock a buf_1 that its own wires read as 0.002 ns behind the earliest capture flop,
and the routed check as 0.055 ns behind::

    fix: u_calib.u_ram0.u_macro clock on fix_macrobuf_9214950 sg13g2_buf_1, leads its capture flops by -0.002 to 0.130 ns
    check_clock: u_calib.u_ram0.u_macro clock 2.264 ns, 192 capture flops 2.209 to 2.341 ns, leads them by -0.055 to 0.077 ns (window 0.000 to 0.200): FAIL
    check_clock: slow insertion 2.579 ns (target 2.700), skew 0.565 ns (target 0.600): FAIL

The calibration macro's capture flops spread over 0.13 ns once routed (0.07 ns on the tree's estimates), which
leaves 0.07 ns for its clock inside the 0.2 ns window, and the flow's wires read the window about 0.05 ns
differently from the routed check. The fifth run judges the macro buffer with that offset, and inserts one only
when the macro is too far ahead.

In the fifth run the flow read the calibration macro as inside its window after the offset, so it gave it no
buffer, and the routed check found it 6 ps too far ahead::

    check_clock: u_calib.u_ram0.u_macro clock 2.130 ns, 192 capture flops 2.208 to 2.337 ns, leads them by 0.078 to 0.206 ns (window 0.000 to 0.200): FAIL
    check_clock: slow insertion 2.578 ns (target 2.700), skew 0.563 ns (target 0.600): FAIL
    check_clock: fast insertion 1.069 ns (target 2.700), skew 0.227 ns (target 0.600): PASS

This is the best figure of the five routed runs (0.213, 0.051 behind, 0.055 behind, 0.006 ahead of the window), and
the miss is on the side that adds setup margin to the macro's reads. What limits it is the calibration capture
flops' spread once routed, about 0.13 ns of the window's 0.2 ns, and a flow that reads the window 0.05 ns
differently from the routed check. Levelling the capture gates again on the routed wires, or measuring the window
in the fix stage with the check's own extraction, are the next steps. The fast-corner figures were taken by
``make check-clock`` at the fast corner by hand, since the check stops after the slow corner's failure.
