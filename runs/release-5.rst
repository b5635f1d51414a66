Release 5
=========

Release 2.1, revision B at 110, 115 and 120 MHz, is commit 2341fe6. It was built in a clean clone of main with an
empty build folder.

First ``make signoff``
----------------------

The clone was started at commit 46cd014 at 04:45 UTC (8 threads, no ``RECORD``), beside the working runs, and was
fast-forwarded to f861775 and fefa528 (rounds 10 to 13) before its ``make signoff`` reached the 120 MHz level, whose
sub-make reads the Makefile and the round scripts afresh. It built the base from the RTL, the 115 MHz rounds and the
120 MHz rounds and ended at 06:54::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL alrescha_eco120 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The one failed item was ``record``: ``runs/signoff.csv has no row for alrescha_eco120``. The level's rows were written
by run eco120-4 and committed in 9b75607, after fefa528, so the clone's checkout did not hold them. Every own check
passed at all three levels in this run, the 120 MHz level's included (frozen cells with spares and their 20 bad
inputs, clock tree 2.487 and 0.492 ns slow, 1.066 and 0.232 ns fast, scan shift, floorplan 51 of 51 and decap 3 of 3,
heavy-edge decap, macro reset, four-state reset).

Second ``make signoff``
-----------------------

The clone was fast-forwarded to 37b2cff, whose commits after fefa528 change only the records (the rows of
``runs/signoff.csv`` among them), the documents and the README, and ``make signoff`` was run again on the same build
folder from 06:56 to 07:30. No stage stamp changed, so nothing was rebuilt, and every level was signed off again::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco120: 31 passed; not applicable: rebuilt, levels, faults

The record checks passed at the three levels (19, 20 and 20 items) against the working runs' figures, and every own
check passed again. The build folder was therefore not empty for this run; it held the first run's layouts.

Release bars
------------

The clone was fast-forwarded to 2341fe6, which changes only the bad-input test scripts (a here-string in place of
``echo`` into ``grep -q``), none of which ``make signoff`` used in the second run. The bars ran on the same build, two
side by side and then the third::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_alrescha
    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_alrescha_eco115
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/alrescha_eco120.toml --release --out build/signoff/release_alrescha_eco120
    SIGNOFF PASS alrescha_eco120: 31 passed; not applicable: rebuilt, levels, faults

The first two ran from 07:30 to 07:37 UTC and the third from 07:42 to 07:50, 185 minutes after the clone was started.

DEFs
----

Compared byte for byte (``cmp``):

.. list-table::
   :header-rows: 1

   * - Database
     - Against
     - Result
   * - base, ``build/flow/6_final.def``
     - release 2.0's clean build (run release-4) and the working build
     - equal
   * - 115 MHz rounds 1, 2 and 3, ``build/eco/round*/6_final.def``
     - release 2.0's clean build and the working build
     - equal, each
   * - 120 MHz rounds 4 to 13, ``build/eco120/round*/6_final.def``
     - the working build of runs eco120-1 to eco120-4
     - equal, each

The two released levels are therefore unchanged from release 2.0.

CI
--

``.ci/run`` on clean clones with an empty HOME: at f081d0b 23 passed, 0 failed; at 37b2cff 22 passed, 1 failed
(``test-constraints``: the check failed on both bad inputs, but ``echo "$output" | grep -q`` under ``pipefail`` lost
the second match to SIGPIPE); at 2341fe6, with the fix, 23 passed, 0 failed.
