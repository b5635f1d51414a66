Release 8
=========

Release 3.1, release 3.0's layouts with new hand-off views (revision C's under the cell name ``alrescha_c``, and
timing models with the block's on-chip variation, checked against flat timing at every level and corner), is commit
f18e517. It was built in a clean clone of main at that commit, with an empty build folder, and the clone was not
moved to another commit during the run. f18e517 changes no RTL, ``eco/`` file, constraint, flow stage before the
views, bench or limit against release 3.0 (1645212): it adds the views stage's model writer and rename, their checks,
the DEF view, and the recipes' ``SUBMAKE``.

``make signoff``
----------------

One ``make signoff`` (8 threads for each flow, no ``RECORD``), from 23:14:41 to 01:27:28 UTC (133 minutes), exit 0.
It built revision B's base from the RTL, the 115 MHz rounds 1 to 3 and the 120 MHz rounds 4 to 13, signed off the
three levels with the own checks, then ran ``make signoff-rounds`` (three runs side by side at five cores). Beside
them ``make signoff-c`` built revision C from its RTL and signed it off with its own checks::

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

The record checks passed at all four levels (19, 20, 20 and 19 items) and at all eleven rounds. The rounds'
figures are release 3.0's, and their failures those planned and recorded since release 2.1.

The views' checks, new in this release::

    model_views: alrescha: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco115: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco120: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_c: 36 groups and arcs, 0 misses: PASS
    PASS driving_cell: model_views: alrescha slow: pix_in_eof setup rise: model -0.5977 flat -0.5607 ns, difference -0.0370 over 0.0200: FAIL
    PASS no_variation: model_views: alrescha slow: pix_in_eof setup rise: model -0.7197 flat -0.5607 ns, difference -0.1589 over 0.0200: FAIL
    PASS no_views: model_views: no view build/tests/model_views_bad/none/alrescha_func.sdc
    PASS good: model_views: alrescha: 12 groups and arcs, 0 misses: PASS
    model_views_bad: 4 passed, 0 failed
    rename_views: 13 views of alrescha_c against alrescha: PASS

The twelve Liberty views (four levels, three corners) are byte-equal to those of run views-1, and the model check's
four reports (``build/model_check/LEVEL.txt``) equal views-1's: setup and hold within 0.05 ps and clock to output
within 1 ps of flat timing in every port group.

Every other own check passed at each level with release 3.0's figures: clock tree, slow insertion and skew
2.492/0.499, 2.493/0.501, 2.487/0.492 ns (revision B) and 2.578/0.564 ns (revision C), fast 1.065/0.232,
1.065/0.233, 1.066/0.232 and 1.069/0.227 ns; revision C's macro windows (calibration 0.042 to 0.141 ns at the slow
corner, 0.020 to 0.070 ns at the fast); heavy-edge decap 1.082 nF against 1.066, 1.061 and 1.061 nF and 1.256 nF
against 1.234 nF; floorplan and decap, scan shift, frozen cells, macro reset, four-state reset, the SDC period of
each level's source and hand-off SDC (the hand-off ones 9.0909, 8.6957, 8.3333 and 8.6957 ns, revision C's read
from ``alrescha_c_func.sdc``), revision C's line-store reset test, and each check's bad inputs.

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

They ran from 01:28:00 to 01:38:55 UTC; the last ended 144 minutes after the clone was started.

Layout against release 3.0
--------------------------

Compared with release 3.0's clean build (run release-7):

- Revision B's DEFs, byte for byte (``cmp``): ``build/flow/5_route.def``, ``5_repaired.def`` and ``6_final.def`` of
  the base, ``6_final.def`` of the 115 MHz rounds 1 to 3 and of the 120 MHz rounds 4 to 13: all 16 equal.
- Revision C's ``5_route.def``, ``5_repaired.def`` and ``6_final.def``: equal byte for byte, the design name
  included, since the rename is made at the views stage. Its delivered GDS ``build/views/c/alrescha_c.gds`` against
  release 3.0's ``build/views/c/alrescha.gds``, by the rename check's KLayout comparison with the names
  ``alrescha`` and ``alrescha_c``: one top cell each, the same other cells, XOR over 34 layers 0 shapes.
- The GDS of the four levels (``6_final.gds`` of the base, of round 3, of round 13 and of revision C) differ from
  release 3.0's in their date records only: of 4.9 to 5.1 million records, the library's ``BGNLIB`` and each cell's
  ``BGNSTR`` (205 to 208) differ and nothing else; their XOR against release 3.0's is empty on all 34 layers.
- Revision B's views: GDS as above; LEF, netlist, both SDCs and the spare list byte-equal to release 3.0's; the
  SPEF files equal but for their ``*DATE`` line. Revision C's LEF, netlist, SDCs and spare list equal release 3.0's
  once the name is set back. The Liberty views are new (run views-1), and the DEF view is new.
- The four layout pictures built under ``build/`` are byte-equal to the committed ``runs/routed.png``,
  ``routed-eco115.png``, ``routed-eco120.png`` and ``routed-c.png``.

After the run and the bars, ``git status`` in the clone showed no changed file.

CI
--

``.ci/run`` in a clean clone of dfbd63b (f18e517 and three later commits of documents) with an empty ``HOME``:
35 passed, 0 failed, in 734 s, while the release built revision B's ECO levels beside it.
