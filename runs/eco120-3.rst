ECO 120, third attempt
======================

Rounds 10 to 12 (``eco/round10.tcl`` to ``eco/round12.tcl``), the third attempt, on round 9's layout. Each round
collects every driver on the ten worst paths into each endpoint within 20 ps of failing, tries the next drive strength
of each one alone, and keeps it only if the total negative slack falls and the worst slack does not. Round 12 tries
the sizes against 60 ps more setup uncertainty (0.310 ns), because rounds 10 and 11 each came out about 45 ps below
their estimate after routing. Each round extracts its start itself and ends routed (``make eco120``, 8 threads,
working build folder).

.. list-table::
   :header-rows: 1

   * - Round
     - Drivers tried
     - Start WNS, TNS
     - Estimate
     - Added, resized, moved, removed
     - Nets rerouted
   * - 10
     - 161
     - -0.066, -0.263 ns
     - +0.006, 0 ns
     - 0, 9, 6, 0
     - 25
   * - 11
     - 153
     - -0.044, -0.113 ns
     - +0.005, 0 ns
     - 0, 7, 6, 0
     - 18
   * - 12
     - 377
     - -0.019, -0.019 ns
     - +0.001, 0 ns
     - 0, 20, 13, 0
     - 51

Round 12's layout timed +0.044 ns, TNS 0, on its own extraction, with the fast corner's hold at +0.084 ns: the
attempt met 120 MHz. The estimate that round 12 prints comes after the uncertainty is set back to 0.250 ns and may
still carry the tighter value in the required times; it was not analysed further.

The kept sizes are sg13g2_nand2_1, nand2b_1, nor2b_1, and2_1, inv_1 and a21oi_1 made _2, and buffers made one size
larger (``place11182`` buf_8 to buf_16 in ``out_green``'s tree, ``place10073`` and ``place10105`` buf_2 to buf_4 at
``u_direction.stage1_north[6]``). A first version of round 10 also tried a buffer at each driver after the sizes and
stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at its first insert_buffer once a cell had been
resized in the session; the buffers were dropped from the round.

Sign-off of round 12 is recorded in run eco120-4.
