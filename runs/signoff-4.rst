Sign-off 4
==========

``make signoff RECORD=--record`` on a clean clone of commit b679c92, with an empty build folder, built the base
revision from synthesis to GDS and its views, ran `signoff` in full and the project's own checks, then applied the
timing ECO (run eco-1), built the 115 MHz revision's views, and ran `signoff` and the own checks at that level. Both
levels signed off::

    SIGNOFF PASS alrescha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS alrescha_eco115: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record; the figures were committed to
``runs/signoff.csv`` with this record. The base layout of this run is the frozen base of the ECO. Its DEF equals
that of the layout of sign-off 3 (commit 3252ca3) line for line, and ``strmcmp`` found no difference between the two
GDS files, so the flow repeats exactly at 8 threads and the figures of the base are those of sign-off 3. What is new
here: the outline goals of the specification (die area 2,611,905 um2 within 2,580,000 to 2,640,000, aspect 1.6001
within 1.58 to 1.62), and the IR drop from the die's assumed TopMetal2 feed (Alrescha-HDR Specification, section IR
drop).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 110 MHz
     - ECO revision, 115 MHz
   * - Setup slack, functional mode, slow / typical / fast
     - +0.273 / +2.937 / +3.409 ns
     - +0.031 / +2.752 / +3.224 ns
   * - Hold slack, functional mode, fast / slow
     - +0.072 / +0.299 ns
     - +0.072 / +0.298 ns
   * - Scan shift mode, setup (slow) and hold (fast)
     - +5.657 ns, +0.072 ns
     - +5.657 ns, +0.072 ns
   * - `clk_pix` insertion and skew, own check, slow
     - 2.132 ns and 0.438 ns
     - 2.132 ns and 0.439 ns
   * - the same, fast
     - 0.949 ns and 0.224 ns
     - 0.949 ns and 0.225 ns
   * - `signoff` clock latency, register skew, port skew
     - 1.719 ns, 0.348 ns, 0.223 ns
     - 1.718 ns, 0.349 ns, 0.224 ns
   * - Cells
     - 29,900 synthesized without buffers and ties, 39,775 placed
     - 25 resized, 15 of them moved (0.10%)
   * - Die, core
     - 2044.32 x 1277.64 um, core 2007.84 x 1254.96 um, 58.1% utilized
     - the same
   * - Power on the workload
     - 31.30 mW, 12.07 mW in the clocks
     - 32.31 mW, 12.52 mW in the clocks
   * - Static IR drop, worst rail, 459 feed points
     - 0.053% (0.64 mV)
     - 0.055% (0.66 mV)
   * - Wire
     - 1,793,101 um on Metal2 to Metal5, 240,220 vias
     - 1,793,116 um, 240,202 vias
   * - DRC, LVS
     - clean, main rules
     - clean, main rules
   * - Verification
     - 12 runs on RTL and both netlists, lines 99.2%, branches 98.1%, mutants 96.7% and 95.0%
     - the same bench and RTL

The project's own checks passed at both levels: ``check-clock`` on the routed databases at both corners,
``check-floorplan`` (45 items), ``check-scan`` (chains of 427 and 428 flops on `clk_pix`, 332 on `clk_reg`, all
eight shifting) with its bad-input test, ``check-clock-gate`` on the RTL, the macro fan-in reset check (840 macro
pins, 398 registers) and the four-state reset check on each final netlist, and at the ECO level
``check-frozen-cells`` with its bad-input test.

IHP's extra DRC rules and the density rules are not part of this run (``[decks] extra_rules = false``); the extra
rules ran once on the same base layout in run drc-extra-1. The 4% goal of the ECO level counts resized cells that
legalization shifted twice, as resized and as moved. SRAM timing rests on the kit's Liberty views of the macro, and
the fast corner uses the macro's -55 C view.
