ECO 120, second attempt
=======================

Rounds 7 to 9 (``eco/round7.tcl`` to ``eco/round9.tcl``), the second attempt, on round 6's layout: buffers at slow
drivers again, sizing again, then merging buffers that drive only another buffer. Each round extracts its start
itself and ends routed (``make eco120``, 8 threads, working build folder).

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Start WNS, TNS
     - Estimate
     - Added, resized, moved, removed
     - Nets rerouted
   * - 7
     - sg13g2_buf_4 at 4 drivers with an edge over 0.3 ns on the ten worst paths into each endpoint within 0.15 ns
     - -0.256, -1.266 ns
     - -0.096, -0.550 ns
     - 4, 0, 0, 0
     - 8
   * - 8
     - sizing as round 6
     - -0.095, -0.543 ns
     - +0.067, 0 ns
     - 0, 6, 6, 0
     - 94
   * - 9
     - one buffer pair merged (``eco3_buf__35564__Y14465`` buf_4 and ``place10115`` buf_8 into one buf_8)
     - -0.076, -0.329 ns
     - -0.065, -0.254 ns
     - 0, 1, 1, 1
     - 4

Round 9's layout timed -0.066 ns, TNS -0.263 ns on its extraction, with 7 direction endpoints failing: the attempt
ended 66 ps short. The buffering rounds' estimates held within 2 ps after routing; round 8's sizing estimate missed by
0.14 ns.

What limits
-----------

After round 8 the worst path ran from ``u_window.out_green`` to ``u_direction.stage1_vertical[53]``: six buffers of
``out_green``'s fanout tree (1.0 ns, one of them an sg13g2_buf_1 with four loads), 37 gates through sg13g2_nand2_1,
o21ai_1, a21oi_1 and xnor2_1, and at the end two buffers in series (0.35 ns) that round 3 and the repair after
routing had left. Round 9 merged those two, and the path then met. The other six endpoints, ``stage1_missing[38]`` and
``stage1_vertical[45]`` to ``[52]``, have the same depth and no such pair.

Two trials in a scratch session on round 9's layout (not kept) showed what does not serve: a buffer at every driver
with an edge over 0.22 ns on the paths within 50 ps (21 buffers) took WNS from -0.066 to -0.164 ns, and a larger size
for every buffer on those paths (23 cells) to -0.144 ns. Moving the path's first gate to a shallower level of
``out_green``'s tree did not change WNS in the estimate. Each change helps one path and loads another, so the next
attempt tries changes one at a time.
