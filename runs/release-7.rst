Release 7
=========

Release 3.0, revision B at 110, 115 and 120 MHz unchanged with every ECO round signed off, and revision C at 115 MHz,
is commit 1645212. It was built in a clean clone of main at that commit, with an empty build folder, and the clone
was not moved to another commit during the run. 1645212 already held every record that the run compares against:
revision B's rows of ``runs/signoff.csv`` (release 2.2's, unchanged), the rounds' rows (run rounds-1) and revision C's
rows, recorded by run signoff-c-3 from commit 8661480, whose flow files are those of 1645212 (the commit adds only
the rows, the run record and revision C's layout picture).

``make signoff``
----------------

One ``make signoff`` (8 threads for each flow, no ``RECORD``), from 19:22:56 to 21:26:16 UTC (123 minutes), exit 0.
It built revision B's base from the RTL, the 115 MHz rounds 1 to 3 and the 120 MHz rounds 4 to 13, signed off the
three levels with the own checks, then ran ``make signoff-rounds`` (about 20:51 to 21:26, three runs side by side at
five cores, 496 to 529 s each). Beside them ``make signoff-c`` built revision C from its RTL and signed it off with its
own checks (finished 20:13)::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco120: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115-round1: 31 passed; ...
    SIGNOFF PASS alrescha_eco115-round2: 31 passed; ...
    SIGNOFF FAIL alrescha_eco120-round4 (not signed off): 30 passed; failed: slack; ...
    SIGNOFF FAIL alrescha_eco120-round5 (not signed off): 29 passed; failed: slack, electrical; ...   (rounds 5 to 11)
    SIGNOFF FAIL alrescha_eco120-round12 (not signed off): 30 passed; failed: electrical; ...
    judge_rounds: 3 of 3 runs complete and proved equivalent
    judge_rounds: PASS
    judge_rounds: 10 of 10 runs complete and proved equivalent
    judge_rounds: PASS
    SIGNOFF PASS alrescha_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record checks passed at all four levels (19, 20, 20 and 19 items) and at all eleven rounds; every round's figures
equal run rounds-1's, and every round is proved equivalent. The rounds' failures are those planned and recorded since
release 2.1 (setup at 120 MHz until round 12, one macro pin's load in rounds 5 to 12).

Every own check passed at each level:

- Clock tree, slow insertion and skew: 2.492/0.499, 2.493/0.501, 2.487/0.492 ns (revision B), 2.578/0.564 ns
  (revision C); fast 1.065/0.232, 1.065/0.233, 1.066/0.232 and 1.069/0.227 ns.
- Revision C's macro window at the slow corner: calibration macro 0.042 to 0.141 ns ahead of its 192 capture flops,
  line-store macros 0.064 to 0.095 and 0.071 to 0.097 ns; at the fast corner 0.020 to 0.070, 0.024 to 0.043 and
  0.027 to 0.047 ns; the clock check's bad input failed as it must.
- Heavy-edge decap: 1.082 nF against 1.066, 1.061 and 1.061 nF (revision B), 1.256 nF against 1.234 nF (revision C),
  and the check's bad inputs.
- Floorplan and decap (revision C's 41 items and its five bad inputs), scan shift through all eight chains at each
  level and the bad netlists, frozen cells at both ECO levels with their bad-input test, macro reset, four-state
  reset, the SDC period of each level's source and hand-off SDC (9.0909, 8.6957, 8.3333 and 8.6957 ns), and revision
  C's line-store reset test.

After the run, ``git status`` in the clone showed no changed file, and the four layout pictures built under
``build/`` are byte-equal to the committed ``runs/routed.png``, ``routed-eco115.png``, ``routed-eco120.png`` and
``routed-c.png``.

Release bars
------------

On the same build, two at a time::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_alrescha
    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_alrescha_eco115
    signoff run signoff/alrescha_eco120.toml --release --out build/signoff/release_alrescha_eco120
    signoff run signoff/alrescha_c.toml --release --out build/signoff/release_alrescha_c

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco120: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

They ran from 21:44:16 to 22:02:02 UTC; the last ended 159 minutes after the clone was started.

DEFs
----

Compared byte for byte (``cmp``) with release 2.2's clean build (run release-6): ``build/flow/5_route.def``,
``5_repaired.def`` and ``6_final.def`` of revision B's base, ``6_final.def`` of the 115 MHz rounds 1 to 3 and of the
120 MHz rounds 4 to 13: all 16 equal. Revision B's levels and every round are unchanged. Revision C's
``5_route.def``, ``5_repaired.def`` and ``6_final.def`` equal those of run signoff-c-3, on whose layout run checks-c-1
ran IHP's extra rules, the density rules and the decap reach.

CI
--

``.ci/run`` in a clean clone of 6643618 (the release commit and two later commits of records, documents and deck
configurations) with an empty ``HOME``: 33 passed, 0 failed, in 711 s, while the release
built revision B's 120 MHz level beside it.
