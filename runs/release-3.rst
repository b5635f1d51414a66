Release 3
=========

Release 1.2 is commit 981815b. On a clean clone of it, with an empty build folder, one ``make signoff`` (no
``RECORD``) built the base revision from the RTL, signed it off, ran the three ECO rounds and signed off the 115 MHz
revision, then made metal change 1 on both routed revisions and signed off both metal levels, with every own check
passing at all four. It took 104 minutes at 8 threads (16:55 to 18:39 UTC, beside a CI run and two extra-rule DRC
runs for part of the time) and ended without an error::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_fix1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115_fix1: 31 passed; not applicable: rebuilt, levels, faults

The release bars followed on the same build::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_alrescha
    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_alrescha_eco115
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/alrescha_fix1.toml --release --out build/signoff/release_alrescha_fix1
    SIGNOFF PASS alrescha_fix1: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/alrescha_eco115_fix1.toml --release --out build/signoff/release_alrescha_eco115_fix1
    SIGNOFF PASS alrescha_eco115_fix1: 31 passed; not applicable: rebuilt, levels, faults

The bars ended at 19:12 UTC, 138 minutes after the start, the rerun below included.

Every sign-off run passed the record check against ``runs/signoff.csv``.

DEFs, compared byte for byte (``cmp``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Compared with
     - Result
   * - base
     - release 1.1's release build (run release-2) and run signoff-5
     - equal
   * - 115 MHz
     - release 1.1's release build (run release-2)
     - equal
   * - base, metal 1
     - run fix1-1
     - equal
   * - 115 MHz, metal 1
     - run fix1-2
     - equal

So the release 1.1 levels are unchanged by this release (the calibration read script's removal and the scripts'
new openings included), the layouts repeat exactly at 8 threads, and the figures of runs fix1-1 and fix1-2 and the
extra-rule DRC of run drc-extra-3 stand for release 1.2.

The own checks that passed in the release build at the metal levels: ``check-clock`` at both corners (2.155 and
0.940 ns insertion, 0.498 and 0.238 or 0.239 ns skew), ``check-scan`` (chain 5 is 429 flops long), ``check-floorplan``
with the used spares (52 passed) and the decap check (3 passed), the clock-gate check on the patched RTL, the macro
fan-in reset and four-state reset checks, ``eco/fix1/check_metal.py`` with its three bad inputs, the layer comparison
(Metal1 to Metal5 and Via1 to Via4 only) with its bad input, the free-spare count (16 in use) and the new paths at
both corners and modes, whose report failed at a 2 ns pixel period as it must. At the release 1.1 levels the same
checks as in run release-2 passed, with the scan and floorplan checks' new bad inputs.

Failed on the way: the four release bars were first started side by side, and three of them were stopped by the
kernel for lack of memory (47 GB); only the base's finished. They were run again, at most two at a time, on the same
build.

To rebuild release 1.0 or 1.1, check out 085951a or 4e7a19b into a clean folder and run the commands of the README's
Releases section.
