Route C 1
=========

Revision C's first routed run, ``make c-gds`` on the working build at commit 4fb0cc2 (8 threads, 39 minutes from
the clock tree to the GDS). Figures are the flow's own: estimated wires until detailed routing, then the flow's
extraction at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS slow
     - Hold WNS slow, fast
   * - Clock tree, after repair (estimates)
     - +0.308 ns, 0
     - +0.000, +0.020 ns
   * - Global route, before repair
     - -0.568 ns, -52.716 ns
     - -0.186, -0.089 ns
   * - Global route, repaired
     - -0.136 ns, -0.346 ns
     - +0.354, +0.168 ns
   * - Detailed route, extracted
     - +0.258 ns, 0
     - +0.171, +0.060 ns
   * - Post-route repair, final
     - +0.240 ns, 0
     - +0.185, +0.062 ns
   * - Electrical fix (6_final.odb)
     - +0.240 ns, 0
     - +0.185, +0.013 ns

The tool's own lines::

    route: extracted slow setup WNS 0.258 TNS 0.000 hold WNS 0.171 TNS 0.000
    post_route: buffered 2 drivers and 11 macro inputs
    post_route: final slow setup WNS 0.240 TNS 0.000 hold WNS 0.185 TNS 0.000
    eco: repaired fast setup WNS 3.268 TNS 0.000 hold WNS 0.013 TNS 0.000
    eco: cells added 66, resized 0, moved 0, removed 0
    [INFO DRT-0199]   Number of violations = 0.

Global routing used 24.2% of the resources with no overflow, and detailed routing ended with no violation after
each of its passes. As on revision B, setup reads about 0.4 ns worse at global route than once extracted, so the
first route reached detailed routing with TNS under 0.35 ns and came out met by 0.24 ns at the slow corner. The
electrical fix put 66 buffers at slow edges, most of them on the register block's configuration nets that cross to
the pixel domain, and at the far loads of four gated register clocks, which left 13 ps of hold at the fast corner.
Design area is 1,343,920 um2 (59% of the core) after routing. The layout picture is runs/routed-c.png.
