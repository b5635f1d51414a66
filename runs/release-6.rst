Release 6
=========

Release 2.2, revision B at 110, 115 and 120 MHz with every ECO round signed off, is commit 98786cb. It was built in a
clean clone of main at that commit, with an empty build folder, and the clone was not moved to another commit during
the run. 98786cb already held every record that the run compares against: the three levels' rows of
``runs/signoff.csv`` (release 2.1's, unchanged) and the rounds' rows (run rounds-1).

``make signoff``
----------------

One ``make signoff`` (8 threads for the flow, no ``RECORD``), from 10:04:05 to 12:56:54 UTC (172 minutes), exit 0.
It built the base from the RTL, the 115 MHz rounds 1 to 3 and the 120 MHz rounds 4 to 13, signed off the three levels
with the own checks, and then ran ``make signoff-rounds`` (12:09:49 to 12:56:53, three runs side by side at five
cores, 646 to 737 s each)::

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

The record checks passed at the three levels (19, 20 and 20 items) and at all eleven rounds. Every round's figures
equal run rounds-1's (the round tables in ``runs/index.rst`` and the README), and every round is proved equivalent.
Every own check passed at each level: clock tree (slow insertion and skew 2.492/0.499, 2.493/0.501 and 2.487/0.492
ns; fast 1.065/0.232, 1.065/0.233 and 1.066/0.232 ns), heavy-edge decap (1.082 nF against 1.066, 1.061 and 1.061 nF)
and its seven bad inputs, floorplan and decap, scan shift through all eight chains at each level (and its six bad
netlists), frozen cells with 520 of 520 spares unchanged at both ECO levels and the bad-input test's 26 cases each
time, macro reset, four-state reset, the SDC period check of the three levels' sources (with a stray
``PIX_PERIOD_NS`` stopping each read) and its six bad inputs, and each level's hand-off SDC at 9.0909, 8.6957 and
8.3333 ns. After the run, ``git status`` in the clone showed no changed file: the build wrote nothing in the checkout.

Release bars
------------

On the same build, side by side::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_alrescha
    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_alrescha_eco115
    signoff run signoff/alrescha_eco120.toml --release --out build/signoff/release_alrescha_eco120

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco120: 31 passed; not applicable: rebuilt, levels, faults

They ran from 12:59:29 to 13:09:42 UTC, 186 minutes after the clone was started.

DEFs
----

Compared byte for byte (``cmp``) with release 2.1's clean build (run release-5): ``build/flow/5_route.def``,
``5_repaired.def`` and ``6_final.def`` of the base, ``6_final.def`` of the 115 MHz rounds 1 to 3 and of the 120 MHz
rounds 4 to 13: all 16 equal. The released levels and every round are unchanged.

CI
--

``.ci/run`` in a clean clone of 98786cb with an empty ``HOME``: 26 passed, 0 failed, in 869 s (while the release
ran beside it). The new steps are the SDC period check and its bad inputs, and the round gate's bad inputs.
Commits after 98786cb change only run records, documents and the README.
