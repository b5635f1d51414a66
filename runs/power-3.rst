Power 3
=======

Revision B at 115 MHz: the three ECO rounds (``eco/round1.tcl`` to ``eco/round3.tcl``, unchanged from release 1.1)
on revision B's routed base of run power-2, by ``make signoff-eco RECORD=--record`` at commit 9d12c40 in the working
build folder (8 threads). Every round holds every macro, flip-flop, latch, clock gate and every cell and net of the
clock tree, locks every unchanged cell while it legalizes and reroutes only the nets whose cells or pins changed.
Setup is at the slow corner at 8.6957 ns.

Result
------

SIGNOFF PASS at ``alrescha_eco115`` (30 checks, record written), power 36.10 mW on the video window against the goal
of 41.63 mW (0.84 of revision A's 49.56 mW), 67 functional standard cells touched against the base (0.17% by
`signoff`'s ``eco_touched_cells_pct``, goal 4%). The own checks pass: frozen cells and their bad inputs, clock tree
(2.493 and 0.501 ns slow, 1.065 and 0.233 ns fast), scan shift, floorplan with the decap on the ECO database,
heavy-edge decap (1.082 nF inserted, 1.061 nF required), macro reset and four-state reset. In that run the floorplan
check was first run with the ECO database as the placement, and its spare plan failed by one cluster (34 clusters
in the main band against 32.9 from the routed cells' share, which the tree and repair buffers had shifted); from
commit 5283fc7 it judges the spare plan on the base's placement, as at the base level, and it then passes (51 of 51).

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Revision A at 115 MHz (run power-1)
     - Revision B at 115 MHz
   * - all
     - 49.56
     - 36.10
   * - clock network
     - 17.01
     - 7.14
   * - flip-flops
     - 17.48
     - 14.13
   * - combinational
     - 8.97
     - 8.73
   * - macros
     - 6.10
     - 6.10

Rounds
------

Each round starts from the previous one. "Start" is the round's own timing on its start's parasitics (round 1 on
`signoff`'s parasitics of the base, rounds 2 and 3 on their own extraction of the previous round), "after" its
estimate after the repair. Only the last round is signed off by `signoff`; each earlier round is measured by the
next round's extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Start
     - After
     - Added, resized, moved in the round
   * - 1
     - sizing on `signoff`'s parasitics of the base
     - -0.147 ns (TNS -0.380)
     - +0.069 ns
     - 0, 33, 24
   * - 2
     - sizing on round 1 extracted
     - +0.045 ns
     - +0.063 ns
     - 0, 4, 4
   * - 3
     - a buf_4 at each driver with an edge over 0.35 ns on the ten worst paths into endpoints within 0.15 ns, then
       sizing
     - +0.059 ns
     - +0.118 ns
     - 4, 0, 0

`signoff` after round 3: setup +0.118 ns slow, +3.346 ns fast; hold +0.085 ns fast and +0.239 ns slow in the
functional mode, +0.034 ns in scan shift at the fast corner. ``make eco-changes`` lists 6 added cells (the 4 buffers
and 2 antenna diodes), 36 resized and 27 moved, 69 of 38,463 functional start cells (0.18% by its own count, which
takes the diodes too).

The mismatch loop's accumulators are gated, one gate a channel behind the pipe gate. At 115 MHz on `signoff`'s slow
parasitics the loop keeps +0.620 ns from ``stage_sum`` to the accumulators, the worst path into ``stage_sum`` has
+1.101 ns, and the accumulator gates' enables +3.95 to +4.02 ns, so the gates stay.
