Sign-off C 1
============

The first three sign-offs of revision C, each ``make signoff-c`` (``signoff run signoff/alrescha_c.toml`` in full and
the base level's own checks) on a routed build at 115 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - First (f8e91a1, working build, layout of route-c-1)
     - Second (c92fdb8, clean clone)
     - Third (aad9b4d and b15e9e6, the same clone)
   * - `signoff`
     - FAIL: power 42.48 mW against 40.0; size, equiv and gatesim could not run (files.synth named a folder that
       synthesis does not write)
     - FAIL: electrical only, slew at 4 calibration mask pins 0.6005 ns against 0.5952 ns at the slow corner
     - FAIL: clocks only, clock-pin slew at the typical corner 156 ps against 150 ps at 16 window flops
   * - Power on the video window (clock, flops, logic, macros)
     - 42.48 mW (7.53, 14.45, 8.62, 11.78)
     - 38.34 mW (7.65, 14.38, 8.47, 7.85)
     - 38.77 mW (8.08, 14.36, 8.47, 7.85)
   * - Setup slow, hold fast
     - +0.230 ns (flow), +0.013 ns (flow)
     - +0.230 ns, +0.101 ns
     - +0.059 ns, +0.055 ns
   * - Own clock check, routed, slow corner
     - FAIL: skew 0.601 ns; u_line_store.u_ram0 clock 0.039 ns after its earliest capture flop
     - FAIL: skew 0.683 ns; u_calib.u_ram0 clock 0.213 ns ahead of its latest capture flop
     - FAIL: skew 0.539 ns; u_calib.u_ram0 clock 0.051 ns after its earliest capture flop
   * - Heavy-edge decap
     - FAIL: 1.082 nF inserted, 1.109 nF required
     - FAIL: 1.154 nF inserted, 1.214 nF required
     - PASS: 1.256 nF inserted, 1.225 nF required
   * - Floorplan, decap total, scan shift (8 chains), macro reset, four-state reset, SDC period, line-store reset
     - PASS
     - PASS
     - PASS

Power. `signoff` takes the macros' read and write energy at each clock edge from the states of A_MEN, A_REN and
A_WEN. Revision C's 1024x64 read takes 91.8 pJ against 68.9 pJ for the 512x64 (typical Liberty), and each line-store
macro read both its lines in every group, with one read and one write signal for both macros. The line store now
reads three ring lines a group instead of four: the window takes rows r - 2, r and the partner row, and the fourth
line always sits in the incoming line's macro. Each macro has its own enable, read and write, and its own capture and
copy gates. The bench passes on the change, and fails when the skipped read is the wrong one. Macro power fell from
11.78 to 7.85 mW.

Clock. The tree's estimates put every macro clock inside its window (0.0 to 0.2 ns ahead of its capture flops),
but the routed wires moved sinks by up to 0.3 ns: the electrical fix's buffers for far clock loads in the register
block made those sinks the latest (2.543 ns), and two window flops came out earliest (1.860 ns)::

    check_clock: latest 2.543 ns at u_regs.stage_zone_end[3]$_DFF_P_/CLK
    check_clock: earliest 1.860 ns at u_window.first_row$_DFF_P_/CLK
    check_clock: u_calib.u_ram0.u_macro clock 2.125 ns, 192 capture flops 2.206 to 2.338 ns, leads them by 0.080 to 0.213 ns (window 0.000 to 0.200): FAIL
    check_clock: slow insertion 2.543 ns (target 2.700), skew 0.683 ns (target 0.600): FAIL

Between the first two runs the tree brings each macro's early capture gates level with its latest (the calibration
host gate was 0.12 ns early) and aims each macro clock 0.05 ns inside its window. For the third, the electrical fix
balances the routed clock itself: leaf-net sinks more than 0.55 ns before the latest get a buffer (92 leaf nets),
and a macro clock too far ahead of its capture flops gets one at its pin. That brought the skew to 0.539 ns, but
the smallest buffers left 16 window flops with a 156 ps edge at the typical corner, the calibration macro's buffer
overshot by 0.051 ns, and the later launch of the window flops cost setup (+0.230 to +0.059 ns). The fourth run
keeps each skew buffer's edge under 0.17 ns at the slow corner and aims the macro buffer 0.07 ns inside the
window's late end.

Slew. The calibration macro's mask pins A_BM[63:32] hang on one net from tab_addr[10]. The flow's own extraction
read 0.599 ns there before the last antenna repair, and its slew repair did not act on it. The electrical fix now
gives a macro input net with an edge over 0.476 ns (80% of the limit) a buffer beside its pins.

Decap. The heavy-edge method asks for more than revision B's 1.061 nF floor, since revision C's heaviest edge
carries more clock and capture load. With the flow's decap target at 1.28 nF the third run inserted 1.256 nF against
1.225 nF required.
