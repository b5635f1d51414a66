Release 4
=========

Release 2.0, revision B, is commit 5283fc7. A clean clone of main, with an empty build folder, was started at
commit e02ff7c at 01:42 UTC; before its ``make signoff`` reached the 115 MHz level, the clone was fast-forwarded to
5283fc7. The commits between them change only run records, documents and the recipe of ``signoff-eco`` in the
Makefile (the floorplan check there judges the spare plan on the base's placement), which ``make`` reads afresh for
that level; no input of a layout changed. One ``make signoff`` (no ``RECORD``) built the base revision from the RTL,
signed it off, ran the three ECO rounds and signed off the 115 MHz revision, with every own check passing at both.
It took 67 minutes at 8 threads (01:42 to 02:49 UTC, beside a CI run for part of the time) and ended without an
error::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed the record check against ``runs/signoff.csv`` (the figures of runs power-2 and power-3). The own
checks at the base: clock tree (2.492 and 0.499 ns slow, 1.065 and 0.232 ns fast), floorplan and decap (51 of 51),
heavy-edge decap (1.082 nF inserted, 1.066 nF required) and its seven bad inputs, scan shift through all eight
chains and its bad inputs, clock gates, macro reset, four-state reset. At 115 MHz: frozen cells and their bad inputs,
clock tree, scan shift, floorplan with the decap on the ECO database (51 of 51), heavy-edge decap, macro reset and
four-state reset.

The release bars followed on the same build::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_alrescha
    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_alrescha_eco115
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

The bars ran side by side and ended at 03:07 UTC, 85 minutes after the start.

DEFs, compared byte for byte (``cmp``) with the working build of runs power-2 and power-3:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - base, ``build/flow/6_final.def``
     - equal
   * - ECO round 1, 2 and 3, ``build/eco/round*/6_final.def``
     - equal, each

CI on a clean clone of commit e8af316 with an empty HOME (``.ci/run``): 22 passed, 0 failed, about 14 minutes, beside
the release build.
