Sign-off 3
==========

``make signoff RECORD=--record`` on commit 3252ca3 reran the repair after routing (now with its own buffer for each
register on a clock branch net), the stream, the views, ``signoff`` and the project's own checks, on the
placement, clock tree and routing of commit deab719 in a clean worktree. Its ``signoff`` ended with one failure,
the pending row for the clock pin slew that the repair had just fixed::

    fail pending/slew/*: nothing fails under the pending row alrescha:clocks:slew/*: remove the row
    SIGNOFF FAIL alrescha (not signed off): 27 passed; failed: clocks

The row was removed and the recorded figures committed (f66bf4e). ``make signoff`` at that commit then rebuilt
nothing, since no input of a stage had changed, and ran ``signoff`` with the lock beside the checkout and the
project's own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 341 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults

IHP's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``); sign-off 1 ran the
extra rules on an earlier layout and found no marker of them. The SRAM timing rests on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, slow / typical / fast
     - +0.273 / +2.937 / +3.409 ns
   * - Hold slack, functional mode, fast / slow
     - +0.072 / +0.299 ns
   * - Scan shift mode, setup (slow) and hold (fast)
     - +5.657 ns, +0.072 ns
   * - `clk_pix` insertion and skew, own check on the routed layout, slow
     - 2.132 ns and 0.438 ns (targets 2.7 and 0.6)
   * - the same, fast
     - 0.949 ns and 0.224 ns
   * - `signoff` clock latency, register skew, port skew
     - 1.719 ns, 0.348 ns, 0.223 ns
   * - Cells
     - 29,900 synthesized without buffers and ties, 39,775 placed
   * - Utilization
     - 58.1% of a 2007.84 x 1254.96 um core
   * - Power, workload run at 110 MHz
     - 31.30 mW, 12.07 mW of it in the clocks
   * - Static IR drop, worst rail
     - 0.050% (0.6 mV)
   * - Wire
     - 1,793,101 um on Metal2 to Metal5, 240,220 vias
   * - Verification
     - 12 runs on RTL and both netlists, lines 99.2%, branches 98.1%, mutants 96.7% and 95.0%

The project's own checks passed on this layout: ``check-clock`` on the routed database at both corners,
``check-floorplan`` (45 items), ``check-scan`` (chains of 427 and 428 flops on `clk_pix`, 332 on `clk_reg`) with its
bad-input test, the macro fan-in reset check on the final netlist (840 macro pins, 398 registers) and the
four-state reset check on the final netlist.
