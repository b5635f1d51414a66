Revision C 1: revision B rebuilt
================================

Revision B rebuilt after the first edits that revision C needed in shared files: the identity parameter of
``alr_regs``, and the flow scripts' level settings (macro plan, places, blockages, pin ranges, regions, capture
placement and clock balance, each with revision B's value). Each build ran in a clean clone with an empty build
folder at 8 threads; the rounds started from release 2.2's parasitics of the base, whose layout is equal.

.. list-table::
   :header-rows: 1

   * - Compared with release 2.2's build (run release-6)
     - Commit
     - Result
   * - Synthesized netlist ``1_2_yosys.v`` of revision B
     - 8f52e7f (working build)
     - byte-equal; the first form of the parameter moved the source line numbers that the netlist quotes, so the
       header keeps its line count
   * - Base ``5_route.def``, ``5_repaired.def``, ``6_final.def`` and ``routed.png``
     - 8f52e7f (``make gds``, 25 minutes)
     - equal
   * - Base ``5_route.def``, ``5_repaired.def``, ``6_final.def``
     - 4fb0cc2 (``make gds``)
     - equal
   * - ``6_final.def`` of 115 MHz rounds 1 to 3 and 120 MHz rounds 4 to 13
     - 4fb0cc2 (``make eco eco120``, 71 minutes)
     - 13 of 13 equal

Commits after 4fb0cc2 change revision B's scripts only by settings that revision B leaves empty and procedures
that it does not call, and move its extra bench into a file of its own. The release run compares the DEFs again.
