Sign-off 6
==========

One ``make signoff`` at commit 826e7a4, the first in which every level of revision B runs the project's antenna check
on its GDS (``make check-antenna``, ``eco-check-antenna`` and ``eco120-check-antenna``, at the end of
``signoff-base``, ``signoff-eco`` and ``signoff-eco120``), as ``signoff-c`` does at revision C. It ran in a clean
clone of main at that commit with an empty build folder, 8 threads for each flow, no ``RECORD``, from 12:22:20 to
17:19:41 UTC (297 minutes), exit 2. The clone was not moved to another commit during the run. No RTL, ``eco/``
file, constraint, flow stage, bench or limit changed against revision B's release 3.1 (f18e517) or revision C's run
signoff-c-5 (47aeea7).

`signoff`
---------

::

    SIGNOFF PASS alrescha: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco120: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115-round1: 30 passed; ...
    SIGNOFF PASS alrescha_eco115-round2: 30 passed; ...
    SIGNOFF FAIL alrescha_eco120-round4 (not signed off): 29 passed; failed: slack; ...
    SIGNOFF FAIL alrescha_eco120-round5 (not signed off): 28 passed; failed: slack, electrical; ...   (rounds 5 to 11)
    SIGNOFF FAIL alrescha_eco120-round12 (not signed off): 29 passed; failed: electrical; ...
    SIGNOFF PASS alrescha_c: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no locked copy beside it, so the lock check was not applicable there (one check fewer than in
release-8); ``signoff lock`` in the working checkout gives LOCK PASS. The record check passed at all four levels.

Layouts
-------

The four routed pictures built under ``build/`` (``flow/routed.png``, ``eco/final/routed.png``,
``eco120/final/routed.png``, ``c/flow/routed.png``) are byte-equal to the committed ``runs/routed.png``,
``routed-eco115.png``, ``routed-eco120.png`` and ``routed-c.png``, and revision C's figures in its report equal
signoff-c-5's (setup +0.121 ns slow, +3.226 ns fast; 38.85 mW; 39,267 placed cells; IR drop 0.090%).

Antenna check
-------------

``scripts/check_antenna_strict.sh`` on each level's ``6_final.gds`` (KLayout, 8 threads; 850, 596, 658 and 840 s)::

    alrescha         (build/antenna/alrescha)
    check_antenna_strict: Ant.b_Metal3: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: Ant.b_Metal4: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_Metal5: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_TopMetal1: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_TopMetal2: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: 31 categories, 10 markers
    check_antenna_strict: FAIL
    alrescha_eco115  (build/antenna/alrescha_eco115): the same ten lines, FAIL
    alrescha_eco120  (build/antenna/alrescha_eco120): the same ten lines, FAIL
    alrescha_c       (build/c/antenna)
    check_antenna_strict: Ant.b_Metal4: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: Ant.b_Metal5: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: Ant.b_TopMetal1: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: Ant.b_TopMetal2: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: 31 categories, 8 markers
    check_antenna_strict: FAIL

From the marker lists (``markers.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Cumulative ratio, against 200
   * - ``alrescha``, ``alrescha_eco115``, ``alrescha_eco120``
     - two gates inside ``u_line_store.u_ram3.u_macro`` at (1639.275, 867.085) and (1639.275, 869.11) um, 8.1 um
       from its pin A_DIN[59]
     - 200.157 at Metal3, 200.539 from Metal4 on; equal at the three levels
   * - ``alrescha_c``
     - the D input of ``u_regs.pix_rdata[21]`` (net ``_00650_``), gates at (1583.95, 276.53) and (1583.69, 278) um
     - 200.161 from Metal4 on (Metal3 68.4), as in signoff-c-5

The base's figures equal those of run antenna-1, which measured release 3.1's base layout by hand. The check failing
at each level made ``signoff-base``, ``signoff-eco``, ``signoff-eco120`` and ``signoff-c`` end with exit 1, and
``make signoff`` with exit 2. At 826e7a4 ``signoff-c`` ran the antenna check and its bad-layout test in one make
call, so the failing check stopped it before ``tests/antenna_strict_bad.sh``; a80053c makes them two calls, and CI
ran the test (below).

Other own checks
----------------

Every other own check passed, with release-8's figures at revision B and signoff-c-5's at revision C:

- clock tree, slow insertion and skew 2.492/0.499, 2.493/0.501, 2.487/0.492 and 2.528/0.518 ns, fast
  1.065/0.232, 1.065/0.233, 1.066/0.232 and 1.046/0.203 ns; revision C's macro windows (calibration 0.007 to 0.095
  ns at the slow corner and 0.003 to 0.052 ns at the fast, line store 0.065 to 0.090 and 0.024 to 0.041 ns) and the
  clock check's failure on a 0.3 to 0.5 ns window;
- floorplan and decap (52 and 3 items at revision B, 41 and 3 at revision C) and their bad inputs, heavy-edge decap
  1.082 nF against 1.066, 1.061 and 1.061 nF and 1.256 nF against 1.227 nF, with the base's seven bad inputs;
- scan shift, clock gates (revision C: 18 bad cases as expected), frozen cells with their bad inputs, macro reset,
  four-state reset, the SDC period of each level, revision C's line-store reset test and rename check;
- the model check, 36 groups and arcs with 0 misses at each of the four levels, and its bad models at the base.

Earlier rounds
--------------

``make signoff-rounds`` (three runs side by side at five cores, 16:22 to 17:19 UTC) gave the rounds' verdicts above,
the same as release-8's, whose failures are those planned and recorded since release 2.1, and ``judge_rounds``
passed at both levels (3 of 3 and 10 of 10 runs complete and proved equivalent). The own checks, the antenna check
included, run at each level's last round only.

CI
--

``.ci/run`` in a clean clone of a80053c (826e7a4 and the split of ``signoff-c``'s antenna call) with an empty
``HOME``, beside this run: 40 passed, 0 failed, from 14:47:27 to 15:12:46 UTC (25 minutes).
