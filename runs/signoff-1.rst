Sign-off 1
==========

The first run of ``signoff run signoff/alrescha.toml`` in full, on a layout built from a clean checkout of commit
2f22572 with ``make gds`` (synthesis, floorplan, scan, grid, placement, clock tree, routing and stream, 6 threads),
and read with the sign-off configuration of commit 3099d5d. It took 56 minutes, 55 of them in KLayout's DRC with
IHP's extra rules. The SRAM timing rests on the kit's Liberty views of the macro.

Verdict::

    SIGNOFF FAIL alrescha (not signed off): 25 passed; failed: crossings, drc, electrical, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, functional mode
     - +0.310 ns (fast +3.222 ns, shift mode +5.386 ns)
   * - Hold slack, fast corner
     - +0.020 ns (slow +0.271 ns)
   * - `clk_pix` latency and register skew, slow corner (sign-off's figures)
     - 1.710 ns, 0.413 ns
   * - Utilization, cells and macros over the core
     - 58.2%, on a core of 2007.84 x 1254.96 um
   * - Power of the workload run at 110 MHz (typical corner)
     - 32.36 mW, 13.12 mW of it in the clock network
   * - Static IR drop, worst supply
     - 0.067% (0.8 mV), fed over the 81 TopMetal1 pin shapes of each supply
   * - Wire
     - 1,797,319 um, nothing on Metal1 or above Metal5
   * - Bench, coverage, mutants
     - 12 runs pass, lines 99.2%, branches 98.1%, mutants 96.7% and 95.0% (control)
   * - Gate-level simulation
     - every run passes on the synthesized and the final netlist, from three random starts and from all ones
   * - Equivalence and RTL match
     - pass, with scan_en and scan_mode held at 0
   * - LVS
     - pass (the six macros are the kit's black boxes)

What failed
-----------

**crossings**: the configuration of that commit listed only the resets. The run's drafts named the four
synchronizers of the register block and the held command, snapshot and read data. They are now listed, and a
rerun of the check alone passed 7 of 7 items.

**drc**: four markers of one rule at the top edge of the inner line-store macros, where cells in the spine and at
the east end met the macros' corners::

    fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    at (1687.37, 875.88) in alrescha, (902.73, 875.88) in alrescha, (853.13, 875.88) in alrescha and 1 more

The rows were cut 2 um from the macros. They are now cut 4 um away.

**electrical**: 18 slew and 14 capacitance misses at the slow corner with the sign-off extraction (maximum RC, 1.12
times nominal), for example::

    worst u_line_store.mem_addr[2]$_DFF_P_/D 3.197 ns (at most 2.507)
    worst u_calib.table_word[34]$_DFFE_PP_/Q 339.5 fF (at most 300), u_calib.u_ram0.u_macro/A_DOUT[51] 82.42 fF (at most 64)

The flow repaired on nominal parasitics before the detailed route, whose detours added the rest. A repair stage
after detailed routing, on the extracted parasitics scaled as sign-off scales them, follows.

**record**: no runs/signoff.csv yet; the figures are recorded from a run of ``make signoff``.

Not run on this layout: the project's own checks of insertion delay and skew, scan shift and the four-state reset.
Insertion delay and skew were measured on route-4, scan shift on the placed and routed databases of that time, and
the four-state reset check on the synthesized netlist.
