Power 2
=======

Revision B's base revision at 110 MHz: the gated RTL of commit aa49185 through the flow to sign-off, with the clock
tree built for power. Every figure below is from ``make signoff-base RECORD=--record`` at commit 9d12c40 in the
working build folder (8 threads), unless a trial says otherwise. Power is `signoff`'s, on the bench's video window
(561,649 to 1,264,550 ns), at the typical corner, with `signoff`'s extraction; the tree and register tables come
from ``scripts/clock_tree_power.sh`` on the routed database and that power run.

Result
------

SIGNOFF PASS at ``alrescha`` (29 checks, record written), and every own check passing: clock tree, floorplan and
decap, heavy edge, scan shift on all eight chains, clock gates, macro reset, four-state reset.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Revision A (run power-1)
     - Revision B
     - Change
   * - all
     - 47.51
     - 34.60
     - -27.2%
   * - clock network
     - 16.30
     - 6.84
     - -58%
   * - flip-flops
     - 16.75
     - 13.54
     - -19%
   * - combinational
     - 8.60
     - 8.36
     - -3%
   * - macros
     - 5.85
     - 5.86
     -
   * - leakage
     - 0.034
     - 0.034
     -

The goal is 40.0 mW; revision B draws 34.60 mW, 5.4 mW under it.

Clock tree
----------

.. list-table:: ``clk_pix``
   :header-rows: 1

   * -
     - Revision A
     - Revision B
   * - cells (tree buffers, delay buffers, dummy loads, gates)
     - 760 (579, 27, 152, 2)
     - 751 (672, 61, 0, 18)
   * - masters
     - 634 buf_16, 18 buf_8, 12 buf_4, 94 inverters, 2 gates
     - 52 buf_16, 314 buf_8, 367 buf_4, 18 gates
   * - leaf buffers, sinks per leaf
     - 449, 6.76
     - 514, 5.91
   * - power
     - 15.95 mW
     - 6.73 mW
   * - wire (Metal2, 3, 4, 5)
     - 94.0 mm (26.0, 49.3, 11.1, 7.5)
     - 107.8 mm (26.4, 58.5, 11.3, 11.6)
   * - insertion, skew at the slow corner (``make check-clock``)
     - 2.155, 0.498 ns
     - 2.492, 0.499 ns
   * - insertion, skew at the fast corner
     - 0.940, 0.238 ns
     - 1.065, 0.232 ns

The ``clk_reg`` network fell from 67 cells and 0.351 mW to 116 cells and 0.106 mW, its four gates shut in nearly
every cycle. The tree is longer in wire because each of the 22 gated groups has a subtree of its own; it draws less
because buffers are sized to their load and the gated branches stop between loads. Under the pipe and window gates
the subtrees draw 2.10 and 1.10 mW (revision A 4.92 and 2.19 mW).

Registers
---------

.. list-table:: Gated groups, flip-flop power at 110 MHz
   :header-rows: 1

   * - Group
     - Flops
     - Revision A (mW)
     - Revision B (mW)
   * - ``u_line_store.captured``
     - 256
     - 1.131
     - 0.360
   * - ``u_calib.table_word``
     - 128
     - 0.562
     - 0.195
   * - ``u_mismatch`` accumulators
     - 96
     - 0.395
     - 0.250
   * - ``u_line_store.hold``
     - 64
     - 0.267
     - 0.089
   * - ``u_calib.host_word``
     - 64
     - 0.251
     - 0.025
   * - ``u_line_store`` assembly lanes
     - 48
     - 0.199
     - 0.087
   * - ``u_regs`` table command
     - 44
     - 0.198
     - 0.001
   * - ``u_regs.pix_rdata``
     - 32
     - 0.125
     - 0.003
   * - ``u_regs`` staging
     - 77
     - 0.377
     - 0.004
   * - ``u_regs`` shadows
     - 77
     - 0.371
     - 0.008
   * - ``u_regs.frame_count``
     - 16
     - 0.074
     - 0.001
   * - ``clk_reg`` configuration, snapshot, crossing data
     - 277
     - 0.290
     - 0.003

The gated groups fell from 4.24 to 1.03 mW. Each gate's own power is 1.6 to 9.4 uW.

Timing
------

Setup at the slow corner +0.236 ns, hold at the fast corner +0.035 ns (`signoff`, 50 ps hold uncertainty included).
The worst setup path is the direction unit's score (``u_direction.stage1_vertical`` to ``stage2_score``), as in
revision A. The enables of the gates meet their latches with 2.96 ns or more at the slow corner: the pipe gate
(+2.962 ns, from the reset synchronizer), the frame count gate (+3.832 ns), the shadow gate (+4.151 ns, from the
input stage's ``in_sof``), the accumulator gates (+4.34 to +4.41 ns), the rest +5.7 ns or more on ``clk_pix`` and
+17 ns or more on ``clk_reg``.

Decap
-----

``scripts/heavy_edge.sh`` on the same power run, every clock-tree net at its clock's activity so that all 22 gates
are open: tree 10.09 mW and flops 16.92 mW (as simulated 6.84 and 13.54), 102.3 pC at each rising edge, 38.3 pC from
the supply in the 1.33 ns window, 64.0 pC from the decap, so 1.066 nF is needed at 60 mV. 32,199 decap cells give
1.082 nF (``make check-floorplan``: 1081.7 pF against 1061.0 pF). Revision A, by the same method on its video
window, needed 1.349 nF against its 1.061 nF (FAIL; the release 1.0 derivation took the whole run's mean power).

What failed on the way
----------------------

- Trial 1 (the flow of commit ced4add with the tree settings then in work: leaf buf_4, root, last branch level and
  delay buffers buf_8, trunk buf_16, padding trimmed at the tree stage, no branch sizing): 34.68 mW, and every
  `signoff` check passed but ``ir`` and ``record`` (not yet recorded), but the die followed the smaller netlist (2032.32 x 1270.08 um), so a
  feed point of the supply fell off the straps (``ir`` error), and ``make check-clock`` failed at the slow corner
  (insertion 2.747 ns, skew 0.724 ns). The register tree's far leaves, behind a buf_8 at the last branch level,
  saw a 0.39 ns edge and took 0.48 ns, and the estimate at the tree stage had not shown it. The core is now revision
  A's, and branch buffers with a slow edge at their loads become buf_16.
- Trial 2 (buf_16 at the root, last branch level and delay buffers, no trimming): 2.913 ns and 0.649 ns estimated
  at the tree stage, and -0.979 ns of setup after routing from the skew between the padded register tree and the
  gated branches. Stopped after routing.
- Trial 3 (trial 1's routed layout, the padding trimmed after routing on extraction): 40 delay buffers came out,
  but the macro branch came out 0.4 ns early and skew rose to 1.011 ns. Dropped.
- The final tree at the clock tree stage: 20 branch buffers made buf_16, 14 delay buffers taken out, 2.766 and
  0.459 ns estimated; 2.492 and 0.506 ns after routing.
- After the repair that follows routing, the flow read -0.163 ns of setup on the score path (one-size gates with
  edges near 1 ns); a buf_4 at each slow driver of the paths within 0.15 ns fixed it (+0.245 ns). `signoff` then
  found 4 clock pins at 152 ps (typical corner, limit 150) and one net with a 2.65 ns edge (limit 2.507), left by
  the repair's reroute. The electrical fix stage (``flow/scripts/fix.tcl``) put 3 buffers ahead of far clock sinks
  and 20 buf_4 at drivers of nets with edges over 1.5 ns, and rerouted 46 nets.
