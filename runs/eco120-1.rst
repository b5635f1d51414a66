ECO 120, first attempt
======================

Rounds 4 to 6 (``eco/round4.tcl`` to ``eco/round6.tcl``), the first attempt at 120 MHz: buffers at the slow drivers
that run timing-120-1 found, one strong buffer in place of each calibration read chain, then sizing. Each round starts
from the previous round's layout, which it extracts itself (``eco/extract.tcl``, the scaling of `signoff`'s
parasitics), and ends routed, with its antennas repaired and streamed (``make eco120``, 8 threads, working build
folder). "Start" is the round's own timing at the slow corner on that extraction, "estimate" its timing after the
change with placement estimates on the changed nets.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Start WNS, TNS
     - Estimate
     - Added, resized, moved, removed
     - Nets rerouted
   * - 4
     - sg13g2_buf_4 at 43 drivers with an edge over 0.3 ns on the ten worst paths into each endpoint within 0.15 ns
     - -0.233, -12.003 ns
     - -0.233, -10.141 ns
     - 43, 0, 0, 0
     - 86
   * - 5
     - 54 calibration read chains: first buffer made sg13g2_buf_16 and set 10 um off the macro pin, 48 later
       buffers dropped
     - -0.233, -10.918 ns
     - -0.221, -4.761 ns
     - 0, 54, 296, 48
     - 329
   * - 6
     - sizing (repair_timing without buffering, gate cloning or buffer removal), margin 0.1 ns
     - -0.221, -4.860 ns
     - +0.026, 0 ns
     - 0, 64, 47, 0
     - 245

Round 6's layout timed -0.256 ns, TNS -1.266 ns on its extraction (round 7's start), so the attempt ended 0.256 ns short
with 12 direction endpoints failing and the calibration class met. Hold at the fast corner stayed between +0.076 and
+0.085 ns.

Round 4
-------

Round 4's start is the 115 MHz grade's last layout. The buffers took 1.9 ns off TNS in the estimate and 1.1 ns after
routing; the worst path (``u_calib.host_word[9]``) does not pass a slow driver and stayed at -0.233 ns. The direction
paths' last sg13g2_o21ai_1, with its 0.50 ns edge, now drives a buffer beside it.

Round 5
-------

The round first failed three times before it routed:

- Its chain search walked the path's pins in the order that OpenSTA lists them, from the endpoint back, so that it
  kept the buffer nearest the register and merged the one at the macro pin into its own input. The run was stopped
  before routing, and the round now reverses the list when it starts at the endpoint and counts buffers only after
  the macro pin.
- ``[ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance u_calib.table_word\[9\]$_DFF_P_``: a dropped
  buffer drove a held register. The round now clears the hold on that register only while its data pin moves to the
  same signal's net, and sets it again. The register keeps its master and place (the frozen-cell check holds it).
- ``[ERROR DPL-0036] Detailed placement failed`` on ``post_buf_u_calib_u_ram1_u_macro_A_DOUT_36_14355``, twice (at the
  pin's corner and 10 um off the macro's edge): the rows along the macros' pin edges are full, and with every
  unchanged cell locked the wider buf_16 found no gap. The round now legalizes with the cells within 15 um of a moved
  buffer free (registers, clock cells and spares stay locked), which moved 242 neighbours.

The calibration class went from 44 failing endpoints to none: its worst path, ``u_calib.host_word[27]``, had +0.062 ns
after round 12.

Round 6
-------

``repair_timing`` crashed in its first pass with ``Signal 11 received`` in ``rsz::Resizer::stitchTrees``, called
from ``estimateSlewsAfterBufferRemoval`` in ``rsz::UnbufferMove::doMove``: the buffer removal move. The same crash
had stopped a trial of the full repair (with buffering) on the 115 MHz database, and with buffering but without
removal the repair stopped on ``RSZ-0074`` in the incremental global route. The round now passes
``-skip_buffer_removal`` and only resizes and swaps pins.

Its estimate of +0.026 ns came out -0.256 ns after routing: the nets of every resized cell are routed again, and on
the direction unit's score path (``u_direction.stage1_horizontal[2]`` to ``stage2_score[47]``) the sg13g2_nand3_1 in
front of a buffer resized from buf_1 to buf_2, 130 um away, then drove 0.040 pF with a 0.57 ns edge.
