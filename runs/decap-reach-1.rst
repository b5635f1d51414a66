Decap reach 1
=============

The decap check of release 1.1 gives the main band 56.9% of the decap for 87.9% of the current, and the channel
35.4% for 6.5%. The specification sizes the decap to give each clock edge's charge within 1.11 ns, so the channel's
surplus, about 300 pF, must reach the main band's flops in that time. Nearly all of those flops (2,484 of 2,496) lie
south of the inner line-store row, and the channel's charge crosses that row on the TopMetal1 straps.

``scripts/decap_reach.tcl`` read the base revision's routed database of release 1.1 (run signoff-5, which the release
run release-2 rebuilt with equal DEFs) read-only in OpenROAD. It wrote every special wire and via of VDD and VSS, and
the supply pins of the decap in the channel and the main band and of the main band's flops, to a text file, and
``scripts/decap_reach.py`` (Python 3 with numpy) solved the resistive network of each net. Wires are cut into
resistors between the points where vias and cell pins land, at the sheet resistance of their layer. A via has its
layer's cut resistance over its number of cuts. Both come from the kit's technology LEF (Metal1 0.135 ohm/sq, Metal2
to Metal5 0.103, TopMetal1 0.021, Via1 to Via4 20 ohm and TopVia1 4 ohm a cut), so a Metal1-to-TopMetal1 stack of
10, 10, 10, 10 and 4 cuts is 9 ohm. Each flop's weight is its power at the slow corner, as in the decap insertion
and check. The command, in a checkout with the routed database in ``build/flow``::

    REACH_DB=build/flow/6_final.odb REACH_OUT=build/reach \
        openroad -no_init -no_splash -threads 4 -exit scripts/decap_reach.tcl

Since run decap-reach-2 the script takes the window from ``REACH_WINDOW_NS`` and has no default, so this run is
repeated with ``REACH_WINDOW_NS=1.11`` added. It ran in 27 s and ended with::

    decap_reach: VDD, 50590 nodes, 53843 resistors, 0 overlap joins, 20466 vias, 31761 cell pins
    decap_reach: VSS, 51285 nodes, 54586 resistors, 0 overlap joins, 20829 vias, 31761 cell pins
    decap_reach: decap 376.1 pF in the channel, 604.3 pF in the main band
    figure                                                     VDD       VSS      loop
    channel decap to main-band flops, spread (ohm)          0.3751    0.3691    0.7442
    channel decap to main-band flops, lumped (ohm)          0.1192    0.1190    0.2382
    main-band decap to main-band flops, spread (ohm)        0.3265    0.3203    0.6468
    decap_reach: loop spread resistance x channel decap = 0.7442 ohm x 376.1 pF = 0.280 ns
    decap_reach: charge sharing with the main band's decap, 0.7442 ohm x 231.8 pF = 0.173 ns; 99.8% settled in the 1.11 ns window
    decap_reach: three time constants 0.840 ns against 1.11 ns: PASS

The spread resistance drives a unit current out of every decap cell of one region in proportion to its capacitance
and into every main-band flop in proportion to its current, and equals the power that this current dissipates. The
lumped resistance joins all channel decap pins to 1 V and all flop pins to 0 V, and is a lower bound. The loop is
VDD and VSS in series, since the charge leaves a decap cell on one net and returns on the other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Decap in the channel, in the main band (the check's regions)
     - 376.1 pF (10,808 cells), 604.3 pF (18,457 cells)
   * - Loop resistance, channel decap to the main band's flops, spread
     - 0.744 ohm (VDD 0.375, VSS 0.369)
   * - Loop resistance, channel decap to the main band's flops, lumped
     - 0.238 ohm
   * - Loop resistance, main band decap to the main band's flops, spread
     - 0.647 ohm
   * - Time constant, spread loop resistance times the channel's decap
     - 0.280 ns, three of them 0.840 ns against the 1.11 ns window
   * - Time constant of the charge sharing between the channel's and the main band's decap (231.8 pF in series)
     - 0.173 ns

The channel's decap is within reach: three time constants, after which 95% of its charge has arrived, fit in the
window with 0.27 ns to spare. The inner row adds about 0.1 ohm of loop resistance over what the main band's own
decap sees, so the channel's decap is little farther from the flops in resistance than the decap beside them. No
weakness was opened, and no decap was moved.

The solver was checked on a one-rail network (100 um of 0.44 um Metal1, 30.6818 ohm by hand), which it gave
exactly. It failed, as it must, on two bad inputs made from the written grid file: with the channel's VDD TopVia1
vias removed (``VDD grid is split between the cells``) and with the Metal1 sheet resistance ten times as high
(spread loop 2.423 ohm, three time constants 2.733 ns, ``FAIL``).

Not checked: the die's TopMetal2 straps and the macros' internal grids are not in the network, so the figures are
high. The series resistance of the decap cells (their channel, which the capacitance estimate at 100 MHz leaves out)
and the inductance of the grid are not included and would slow the delivery. No transient analysis of the clock
edge's current was run. Each cell pin is a point on its rail at the cell's centre, and the resistances are the LEF's
single values, without a temperature or corner.
