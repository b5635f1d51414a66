Decap reach 3
=============

Run decap-reach-2 judged revision B's base at 110 MHz. This run repeats it on the two ECO levels' routed databases,
``build/eco/final/6_final.odb`` (115 MHz, round 3; sha256 389a23c1...f28350) and ``build/eco120/final/6_final.odb``
(120 MHz, round 13; sha256 f4d50caa...f646e2), whose DEFs equal release 2.1's. Both were only read. The window is
revision B's 1.33 ns (the specification's revision B table); `signoff` gives the mean ``clk_pix`` arrival at the
typical corner as 1.329 ns at 115 MHz and 1.331 ns at 120 MHz (runs power-3 and eco120-4). The ECO rounds froze
flops, macros, the tree and the grid, so the network differs from the base's only by the rounds' added, resized and
moved cells.

``scripts/decap_reach.tcl`` read the base's functional SDC whatever the database, and the flops' weights come from
power at that period. It now takes the level's SDC as ``REACH_SDC`` (default the base's) and prints which it read.
Run first with the base's SDC, both databases gave the base's figures to the last digit (three time constants
1.135 ns); with their own SDC the registers of the pixel clock weigh more against those of ``clk_reg``, and the
figures move by under 1%. The commands, 4 threads each, side by side::

    REACH_DB=build/eco/final/6_final.odb REACH_OUT=build/reach_eco115 REACH_WINDOW_NS=1.33 \
        REACH_SDC=flow/constraints/alrescha_eco115_func.sdc openroad -no_init -no_splash -threads 4 -exit scripts/decap_reach.tcl
    REACH_DB=build/eco120/final/6_final.odb REACH_OUT=build/reach_eco120 REACH_WINDOW_NS=1.33 \
        REACH_SDC=flow/constraints/alrescha_eco120_func.sdc openroad -no_init -no_splash -threads 4 -exit scripts/decap_reach.tcl

115 MHz (24 s)::

    decap_reach: constraints alrescha_eco115_func.sdc
    decap_reach: VDD, 51113 nodes, 54366 resistors, 0 overlap joins, 20466 vias, 32054 cell pins
    decap_reach: decap 380.5 pF in the channel, 612.4 pF in the main band
    decap_reach: loop spread resistance x channel decap = 0.9877 ohm x 380.5 pF = 0.376 ns
    decap_reach: charge sharing with the main band's decap, 0.9877 ohm x 234.7 pF = 0.232 ns; 99.7% settled in the 1.33 ns window
    decap_reach: three time constants 1.128 ns against 1.33 ns: PASS

120 MHz (26 s)::

    decap_reach: constraints alrescha_eco120_func.sdc
    decap_reach: VDD, 51141 nodes, 54394 resistors, 0 overlap joins, 20466 vias, 32054 cell pins
    decap_reach: decap 380.5 pF in the channel, 612.4 pF in the main band
    decap_reach: loop spread resistance x channel decap = 0.9909 ohm x 380.5 pF = 0.377 ns
    decap_reach: charge sharing with the main band's decap, 0.9909 ohm x 234.7 pF = 0.233 ns; 99.7% settled in the 1.33 ns window
    decap_reach: three time constants 1.131 ns against 1.33 ns: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 110 MHz base (decap-reach-2)
     - 115 MHz, round 3
     - 120 MHz, round 13
   * - Decap in the channel, in the main band
     - 380.5 pF, 612.4 pF
     - 380.5 pF, 612.4 pF
     - 380.5 pF, 612.4 pF
   * - Loop resistance, channel decap to the main band's flops, spread (VDD, VSS)
     - 0.995 ohm (0.498, 0.496)
     - 0.988 ohm (0.495, 0.493)
     - 0.991 ohm (0.497, 0.494)
   * - Time constant; three time constants against 1.33 ns
     - 0.378 ns; 1.135 ns, PASS
     - 0.376 ns; 1.128 ns, PASS
     - 0.377 ns; 1.131 ns, PASS
   * - Charge sharing with the main band, settled in the window
     - 0.233 ns, 99.7%
     - 0.232 ns, 99.7%
     - 0.233 ns, 99.7%

No shortfall at either level: 0.20 ns to spare inside the 1.33 ns window at both. The rounds add no decap, and the
cells they added or moved change the grid's node count by 28 at most, so the reach follows the flops' weights,
which move little. Against revision A's 1.11 ns window both would miss, as the base does (by 0.018 and 0.021 ns).
The window is an arrival time after the clock edge and does not depend on the period; the solver's bad-input cases
of run decap-reach-2 were not run again, since the solver is unchanged (only the SDC that it reads is now an input).
Not done: flop weights from the workload's activity (default activity, as in decap-reach-1 and -2).
