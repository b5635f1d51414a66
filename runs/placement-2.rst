Placement 2
===========

The placement of the frozen RTL (N_DIR = 3) with the rows cut 4 um from the macros, commit deab719, made by
``make gds`` in a clean worktree, and reported with ``flow/scripts/place_report.tcl`` on its placed database.
Clocks are ideal and parasitics are placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1 (4b931b8, N_DIR 4)
     - Placement 2 (deab719, N_DIR 3)
   * - Setup WNS, slow corner
     - +0.407 ns
     - +0.384 ns
   * - Hold WNS, slow and fast corners, ideal clocks
     - -0.547 ns, -0.227 ns
     - -0.508 ns, -0.209 ns
   * - Mismatch loop at 9.0909 ns (110 MHz)
     - +0.757 ns
     - +0.763 ns
   * - Mismatch loop at 8.6957 ns (115 MHz)
     - +0.374 ns
     - +0.380 ns
   * - Global route estimate
     - 18.3% used, no overflow
     - 19.1% used, no overflow

The tool's own lines::

    place_report: slow corner, setup WNS 0.384 ns, hold WNS -0.508 ns
    place_report: 286 registers under u_mismatch
    place_report: mismatch loop worst setup slack at 9.0909 ns 0.763 ns
    place_report: mismatch loop worst setup slack at 8.6957 ns 0.380 ns
    Total          1196115        227950           19.06%             0 /  0 /  0

Placed setup at the slow corner, with scan flops, clock gates, OCV and uncertainty in, is positive, so it lies
well within the 5% of the period that the trial asked for. Hold misses with ideal clocks are repaired after the
clock tree.
