Decap reach 2
=============

Revision B keeps revision A's outline, macros and power grid, and its decap goes into the same 60 um tiles by
current, so the channel again carries more decap than its share of the current: 380.5 pF (10,937 cells) of the
1,081.7 pF inserted, against 612.4 pF (18,632 cells) in the main band. This run repeats run decap-reach-1 on
revision B's routed base at 110 MHz, ``build/flow/6_final.odb``, the database that `signoff` passed at the
``alrescha`` level (sha256 ebbfd4d42809b6f28c66213ea131642bbfe3a92abf7dd5d4431df1120bfb01a7 in its report). The
database was only read.

The specification derives revision B's decap from a window of 1.33 ns after the clock edge, the mean ``clk_pix``
arrival at the registers at the typical corner (`signoff` gives 1.329 ns on this database), where revision A had
1.11 ns. ``scripts/decap_reach.py`` had revision A's 1.11 ns written in as a constant, so it judged revision B
against the wrong window. The window is now an input with no default (``REACH_WINDOW_NS`` for the Tcl script, the
second argument of the solver), and a missing or malformed window fails the run. The network, the weights and the
solver are unchanged, with the solver in plain Python 3. The command, in a checkout with the routed database in
``build/flow``::

    REACH_DB=build/flow/6_final.odb REACH_OUT=build/reach REACH_WINDOW_NS=1.33 \
        openroad -no_init -no_splash -threads 4 -exit scripts/decap_reach.tcl

It ran in 22 s and ended with::

    decap_reach: VDD, 51113 nodes, 54366 resistors, 0 overlap joins, 20466 vias, 32054 cell pins
    decap_reach: VSS, 51873 nodes, 55174 resistors, 0 overlap joins, 20829 vias, 32054 cell pins
    decap_reach: decap 380.5 pF in the channel, 612.4 pF in the main band
    figure                                                     VDD       VSS      loop
    channel decap to main-band flops, spread (ohm)          0.4984    0.4961    0.9945
    channel decap to main-band flops, lumped (ohm)          0.1210    0.1203    0.2413
    main-band decap to main-band flops, spread (ohm)        0.3933    0.3918    0.7851
    decap_reach: loop spread resistance x channel decap = 0.9945 ohm x 380.5 pF = 0.378 ns
    decap_reach: charge sharing with the main band's decap, 0.9945 ohm x 234.7 pF = 0.233 ns; 99.7% settled in the 1.33 ns window
    decap_reach: three time constants 1.135 ns against 1.33 ns: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run decap-reach-1)
     - Revision B
   * - Decap in the channel, in the main band
     - 376.1 pF (10,808 cells), 604.3 pF (18,457 cells)
     - 380.5 pF (10,937 cells), 612.4 pF (18,632 cells)
   * - Flops and clock gates in the main band
     - 2,496
     - 2,485
   * - Loop resistance, channel decap to the main band's flops, spread
     - 0.744 ohm (VDD 0.375, VSS 0.369)
     - 0.995 ohm (VDD 0.498, VSS 0.496)
   * - Loop resistance, channel decap to the main band's flops, lumped
     - 0.238 ohm
     - 0.241 ohm
   * - Loop resistance, main band decap to the main band's flops, spread
     - 0.647 ohm
     - 0.785 ohm
   * - Time constant, spread loop resistance times the channel's decap
     - 0.280 ns
     - 0.378 ns
   * - Three time constants against the window
     - 0.840 ns against 1.11 ns (PASS)
     - 1.135 ns against 1.33 ns (PASS)
   * - Charge sharing between the channel's and the main band's decap
     - 0.173 ns (231.8 pF in series), 99.8% settled in 1.11 ns
     - 0.233 ns (234.7 pF in series), 99.7% settled in 1.33 ns

There is no shortfall. The channel's decap gives 95% of its charge within 1.135 ns, 0.195 ns inside revision B's
window. The margin is smaller than revision A's 0.27 ns, and against revision A's 1.11 ns window the same network
would miss by 0.025 ns. The first run, with the window still fixed at 1.11 ns, ended with ``three time constants
1.135 ns against 1.11 ns: FAIL`` and the same resistances.

The grid is revision A's (the same 20,466 VDD and 20,829 VSS vias) and the decap moved little, so the higher
spread resistance comes from the flops' weights. Counted from the grid files of both runs, the main band's flops
draw 36.5 mW at the slow corner against 29.0 mW, and the current is more concentrated: the 250 heaviest flops carry
60% of it (revision A 47%). A listing of the main band's flops by power shows them to be mostly the mismatch loop's
``stage_sum`` and ``stage_carry`` and the blend's ``out_hdr`` registers, between x = 1,440 and 2,010 um. The
current's centre moved east from x = 1,348 um to 1,442 um, while the channel decap's centre stays at x = 843 um.

The solver failed, as it must, on two bad inputs made from this run's grid file: with every VDD TopVia1 via between
the lowest and highest rail of the channel's decap removed, across the whole core (709 vias, ``VDD grid is split
between the cells``) and with the Metal1 sheet resistance ten times as high (spread loop 3.616 ohm, three time
constants 4.128 ns, ``FAIL``). Without ``REACH_WINDOW_NS`` the Tcl script stops with ``decap_reach: FAIL,
REACH_WINDOW_NS is not set``, and the solver rejects a window of ``1.33ns``. On the grid file of run decap-reach-1
with a window of 1.11 ns, the changed solver gives that run's figures unchanged.

Not checked: the flops' weights are their power at the slow corner with the tool's default activity, as in the decap
insertion and check, and not the heaviest edge's current with every gate open, on which the decap size rests. The
115 MHz and 120 MHz databases were not run. The other omissions of run decap-reach-1 stand: no TopMetal2 straps or
macro grids in the network, no series resistance of the decap cells, no grid inductance, no transient analysis, each
cell pin a point on its rail at the cell's centre, and the LEF's single resistances without a corner.
