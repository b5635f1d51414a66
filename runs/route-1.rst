Route 1
=======

This run took the clock tree of clock tree 1 (committed row) through ``flow/scripts/route.tcl`` with ``make
route`` on 8 threads: global route, one round of repair, a fresh global route, antenna repair, fill, detailed
route and a post-route antenna round. The stream, picture and views were then made from a copy of its database
with ``flow/scripts/finish.tcl`` and ``flow/scripts/views.tcl``. Timing after detailed routing rests on the
flow's extraction rules (``IHP_rcx_patterns.rules``) and on the kit's Liberty views of the macro. The clock tree
took about 4 minutes and routing 12.5 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - Clock tree, placement estimate
     - +0.383 ns
     - +0.039 ns
     - +0.017 ns
   * - Global route
     - -0.673 ns (TNS -30.2)
     - -0.385 ns
     - -0.238 ns
   * - After repair on the global routes
     - -0.002 ns
     - +0.031 ns (both corners)
     - +0.031 ns
   * - Fresh global route and antenna diodes
     - -0.159 ns (TNS -2.8)
     - -0.144 ns
     - -0.161 ns
   * - Detailed route, extracted
     - +0.179 ns
     - -0.251 ns (TNS -8.6)
     - -0.156 ns (TNS -7.8)
   * - Views, RC scaled by 1.12 and 0.88
     - +0.094 ns
     - -0.192 ns (TNS -5.1)
     - -0.163 ns (TNS -8.3)

Fast-corner setup stayed above +3.2 ns throughout. Global routing used 19.3% of the resources with no overflow on
any layer::

    Metal2          144508         53716           37.17%             0 /  0 /  0
    Metal3          269190         99827           37.08%             0 /  0 /  0
    Metal4          352365         25682            7.29%             0 /  0 /  0
    Metal5          453453         56501           12.46%             0 /  0 /  0
    Total          1219516        235726           19.33%             0 /  0 /  0

The detailed router went from 7,781 violations to none in six passes. The antenna checker then found 14 nets,
32 diodes went in, and the second detailed route ended clean too::

    [INFO ANT-0002] Found 14 net violations.
    [INFO GRT-0015] Inserted 32 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The routed layout has 1,735,915 um of signal wire (Metal2 422,654, Metal3 714,626, Metal4 181,729, Metal5
416,906) and 241,251 vias. The stream merged without an unmatched cell, and its top cell places the router's
vias as ``VIA_*`` cells, so the absolute LEF paths in the generated technology file did their job.

What failed
-----------

Hold misses at the macros' data pins. The worst, ``u_line_store.u_ram0.u_macro/A_DIN[10]`` at the fast corner,
has a library hold time of 0.363 ns against a clock that reaches the macro through twelve delay buffers::

    0.363    1.342   library hold time
            -1.186   data arrival time
            -0.156   slack (VIOLATED)

The repair on the global routes had met hold with 0.031 ns to spare. The fresh global route that followed it
moved wires that the repair had not touched, and nothing repaired after it. The same gap left 21 slew and
capacitance misses, the worst a ``sg13g2_nor3_1`` (``_54842_``) whose net crosses the inner macro row through a
detour, 3.06 ns of slew against 2.51. Its route changed in the fresh global route.

The fix in the script: two rounds of repair, each followed by a fresh global route, so that the second round
repairs on the routes that detailed routing follows. Repair on the global routes keeps 20% slew and capacitance
margins and a hold margin of 0.18 ns (0.15 ns above the flow's 0.03 ns) for the change to detailed routes. The
post-route antenna round uses one iteration, as the tool asks (GRT-0121).

Not checked in this run: sign-off itself, KLayout DRC and LVS, and insertion delay and skew on the extracted
tree.
