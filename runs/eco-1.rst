ECO 1
=====

Round 1 of the timing ECO to 115 MHz, run by ``make signoff`` on a clean clone of commit b679c92 after the base
revision's sign-off (run signoff-4). ``eco/round1.tcl`` read the frozen base database ``build/flow/6_final.odb``
with the parasitics that `signoff` had extracted from it at the slow and fast corners, and the 115 MHz functional
constraints (``flow/constraints/alrescha_eco115_func.sdc``), with scan enable and scan mode left free as in the flow
so that hold repair also sees the shift paths.

Cause and fix
-------------

The base timed at 8.6957 ns fails at 8 endpoints in two classes (run timing-115): 5 from a calibration macro's
read data into ``u_calib.host_word`` (-0.110 ns), whose weak ``sg13g2_a21oi_1`` multiplexer gates and
``sg13g2_buf_4`` wire buffers drive the long A_DOUT routes, and 3 from ``u_window.out_green`` into the direction
unit's first stage (-0.073 ns), with a ``sg13g2_nor2b_1`` and a ``sg13g2_buf_1`` on heavy loads. Both are fixed at
their cause by stronger drivers on those paths. The round held every macro, flip-flop, latch, clock gate and every
cell and net of the clock tree (3,960 cells and 631 clock nets) with ``set_dont_touch``, then ran
``repair_timing -setup`` with a 0.1 ns margin for the estimates that replace the extracted parasitics on changed
nets, and a hold repair that found nothing to do::

    eco: start slow setup WNS -0.110 TNS -0.465 hold WNS 0.299 TNS 0.000
    eco: start fast setup WNS 3.254 TNS 0.000 hold WNS 0.072 TNS 0.000
    eco: held 3960 macros, registers and clock cells, and 631 clock nets
    eco: repaired slow setup WNS 0.079 TNS 0.000 hold WNS 0.299 TNS 0.000
    eco: 74 nets to reroute

The repair stopped at +0.079 ns on the estimate, short of its 0.1 ns margin, with sizing alone; it added no
buffer. The changes, from ``scripts/eco_changes.tcl`` against the base:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Class
   * - ``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2``
     - 13
     - calibration table read multiplexer
   * - ``sg13g2_buf_4`` to ``sg13g2_buf_8`` (``wire*``)
     - 8
     - calibration A_DOUT wire buffers
   * - ``sg13g2_nand2_1`` to ``sg13g2_nand2_2``
     - 2
     - calibration table
   * - ``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 2
     - direction

Unchanged cells were locked during legalization, so only resized cells moved: 15 of the 25 shifted by up to 8 um
in their row. The changed cells' 74 nets lost their wires and were rerouted in place (98 nets rerouted as
`signoff` counts them, antenna diodes included). Detailed routing converged to 0 violations in its fifth pass,
``check_antennas`` found no violation, and the round took about 3 minutes at 8 threads before the stream.

Sign-off at the ECO level
-------------------------

``signoff run signoff/alrescha_eco115.toml --record`` in the same ``make signoff`` gave
``SIGNOFF PASS alrescha_eco115: 30 passed; not applicable: rebuilt, levels, faults, record``. Equivalence and rtl
prove the revision against the frozen netlist and RTL, and the frozen check keeps ports, logic, clock tree, pins,
pin order and outline of the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 115 MHz
     - After round 1
   * - Setup WNS, slow corner, `func`
     - -0.110 ns
     - +0.031 ns
   * - Setup TNS, slow corner
     - -0.465 ns
     - 0
   * - Failing setup endpoints
     - 8
     - 0
   * - Setup WNS, typical and fast corners
     - +2.937 and +3.254 ns
     - +2.752 and +3.224 ns
   * - Hold WNS, fast and slow corners
     - +0.072 and +0.299 ns
     - +0.072 and +0.298 ns
   * - Scan shift, setup and hold
     - +5.657 and +0.072 ns
     - +5.657 and +0.072 ns
   * - Cells added, resized, moved, removed
     -
     - 0, 25, 15, 0
   * - Touched, against the base's 39,775 placed cells
     -
     - 0.10% (limit 4%)
   * - Power on the workload at 115 MHz, IR drop
     -
     - 32.31 mW, 0.055% (0.66 mV)

The worst path is still ``u_calib.u_ram0.u_macro/A_DOUT[28]`` to ``u_calib.host_word[28]``, now at +0.031 ns. Its
6.85 ns clock-to-output leaves little for sizing to win, so the 115 MHz revision has 31 ps of setup margin at the
slow corner. The hold margin at the fast corner, +0.072 ns, is the base's and was not touched.

The project's own checks passed on the revision in the same run: ``check-frozen-cells`` (3,333 of 3,333 macros,
flip-flops, latches and clock gates unchanged) with its bad-input test, ``check-clock`` (slow 2.132 / 0.439 ns, fast
0.949 / 0.225 ns), ``check-scan`` (eight chains shift), the macro fan-in reset check and the four-state reset check
on the revision's netlist. One round closed timing, so no further round was run.
