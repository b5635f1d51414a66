Route 5
=======

This run adds a repair after detailed routing, ``flow/scripts/post_route.tcl``, and tried it on two routed
databases: A, routed by an earlier ``route.tcl`` (the flow at commit 3099d5d), and B, route 4. Each was
copied and repaired on 8 threads with::

    IN_DB=routed.odb OUT_DB=6_final.odb REPORT_DIR=reports openroad -no_init -no_splash -threads 8 -exit flow/scripts/post_route.tcl

and judged by signoff in a scratch copy of the repository that held the repaired database and the matching
synthesis netlist::

    signoff run signoff/alrescha.toml --only slack,electrical,routing,antenna,clocks,placement --out build/signoff_post

The stage extracts the routed wires with the flow's rules, scales their capacitance by 1.12 at the slow
corner and 0.88 at the fast one as signoff does, and repairs on them. Its slack equals signoff's to the
picosecond on both databases (B before repair: setup +0.195 ns, hold -0.056 ns slow and -0.145 ns fast).
``make route`` now writes ``5_route.odb`` from ``route.tcl`` and ``6_final.odb`` from the repair, and the
stream and views follow the repair's stamp.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - A before
     - A after
     - B before
     - B after
   * - Setup WNS, slow
     - +0.310 ns
     - +0.305 ns
     - +0.195 ns
     - +0.191 ns
   * - Hold WNS, worst corner
     - +0.020 ns
     - +0.067 ns
     - -0.145 ns (8 endpoints)
     - +0.045 ns
   * - Slew misses, slow / typical
     - 18 / 0
     - 0 / 0
     - 17 / 1
     - 0 / 0
   * - Capacitance misses, slow / typical / fast
     - 14 / 10 / 2
     - 0 / 0 / 0
     - 14 / 5 / 1
     - 1 / 0 / 0
   * - Cell area
     - 564,649 um2
     - 565,465 um2
     - 565,973 um2
     - 567,112 um2
   * - Wire length
     - 1,797,319 um
     - 1,798,162 um
     - 1,793,112 um
     - 1,794,327 um
   * - Checks passed of the six
     - 5 (electrical fails)
     - 6
     - 4 (slack, electrical fail)
     - 5 (electrical fails)

On A the stage buffered 27 drivers and 8 macro inputs, the resizer added 11 buffers, one resize and 5 hold
buffers, and 105 nets were rerouted. One antenna round put in 5 diodes. It took 6.3 minutes. On B it
buffered 35 drivers and 7 macro inputs, the resizer added 12 buffers and 16 hold buffers, 140 nets were
rerouted and one antenna round put in 8 diodes, in 7.5 minutes. Both detailed routes ended with no
violation. Each signoff run took 1 to 2 minutes.

Cause and fix
-------------

The slew and capacitance misses are nets that the detailed router led far around the macros, longer than
the global route and any placement estimate. ``u_line_store.mem_addr[2]`` is driven by a ``sg13g2_nor3_1``
(``_44892_``) over such a detour, 3.197 ns of slew against 2.507 ns. The resizer, with the extracted SPEF read
over a placement estimate, found them but sized and buffered them by its Steiner estimate of the route, so
the worst stayed. The stage therefore lists the
violators on the extracted wires and puts a ``sg13g2_buf_4`` right at each over-loaded or too slow driver,
and at each macro input whose slew is over. The resizer then repairs the rest with 15% margins.

Every ``A_DOUT`` over the limit drives gates of the read multiplexer, not a flop, 200 to 320 um away
(``u_calib.u_ram0.u_macro/A_DOUT[51]`` drives a ``sg13g2_a21oi_1`` 295 um away and a ``sg13g2_nand2_1``
88 um away). Moving the capture flops next to the macro pins would not shorten these nets, since the
multiplexer lies between them. A buffer at each ``A_DOUT`` whose load passes 80% of the 0.064 pF limit
cleared every capacitance miss at all three corners, and setup moved by less than 5 ps. The capture flops
and the multiplexer belong beside the macro pins at placement, which would save these buffers.

The hold misses at the macros' data pins (``u_line_store.u_ram1.u_macro/A_DIN[62]``, -0.145 ns at the fast
corner) were repaired on the extracted clock, with a 0.05 ns margin and 0.2 ns of setup kept.

What failed
-----------

Four runs on each database came before the one in the table. Extraction in the routing session drops the
router's patches, and the incremental detailed route then stopped on wires that it read as diagonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(123.425, 202.55) end=(123.84, 203.28), layer Metal2 on net net61

so the stage extracts in a session of its own. With the SPEF alone the resizer fell back to wire load models
(EST-0027), and that run ended with 14 slew misses on A and 18 on B. With an estimate under the SPEF it left
4 on A, at ``mem_addr[2]`` and ``mem_addr[4]``, which the buffers at the drivers then cleared. Removing the
fill after the estimate stopped ``insert_buffer`` with EST-0104, and a buffer named after a flop's escaped
name broke the SPEF that the final report reads, so the names are now stripped of backslashes.

The database keeps the via resistance of 2 ohm that the estimate's ``set_layer_rc`` wrote, a tenth of the
technology LEF's 20 ohm, so the stage sets the LEF's values before it extracts.

B keeps one capacitance miss at the slow corner, on a net that the repair did not touch::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_normalize.stage_column[0]$_DFF_P_/Q 300.6 fF (at most 300)

It was not over before the repair, and the stage's own report after the repair put it just under the
limit. Coupling to the rerouted nets beside it is the likely cause, which was not checked. A try that also buffered every driver within 10% of its limit, by tightening the design's
capacitance and slew limits for the search, read -0.125 ns of setup at the slow corner after the repair and
was stopped. A margin on that search, kept off the setup paths, is the next step. The flow's own report also
shows one fanout of 10 (``fanout14458/X`` on B), which counts antenna diodes, and signoff does not count
them.

Not run: the whole flow with ``make route``, the stream, the views and ``check-clock`` on a repaired database,
and signoff's other checks (DRC, LVS, power, IR drop and the rest).
