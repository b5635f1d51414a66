Rounds 1
========

Every ECO round of revision B that is not a level's last, signed off by `signoff` at its level: rounds 1 and 2 at
``alrescha_eco115`` (115 MHz), rounds 4 to 12 at ``alrescha_eco120`` (120 MHz). Each run takes the level's limits,
SDC, ``[frozen]`` table (against revision B's base, ``build/flow/6_final.odb``) and checks; only the round differs,
given as the configuration's variables ``round`` and ``variant``::

    signoff run signoff/alrescha_eco120.toml -D round=round4 -D variant=-round4 -j 5 --out build/signoff/rounds/alrescha_eco120-round4 --record

The layouts are the working build's ``build/eco/roundN`` and ``build/eco120/roundN``, whose DEFs equal release 2.1's
(run release-5), each with its own GDS. The eleven runs went three side by side at five cores each, from eleven
checkouts of commit 168b130 sharing that build, so that each ``--record`` wrote its own copy of ``runs/signoff.csv``;
their rows (18 figures for each name ``alrescha_eco115-roundN`` and ``alrescha_eco120-roundN``) were then merged
into the committed file, and the three levels' rows did not change. They ran from 08:42 to 09:32 UTC, 731 to 1,043 s
each (table below). The round tables were then written by ``make round-tables`` (``scripts/judge_rounds.py``).

What `signoff` printed
----------------------

::

    SIGNOFF PASS alrescha_eco115-round1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS alrescha_eco115-round2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL alrescha_eco120-round4 (not signed off): 29 passed; failed: slack; ...
    SIGNOFF FAIL alrescha_eco120-round5 (not signed off): 28 passed; failed: slack, electrical; ...
    (rounds 6 to 11 the same as round 5)
    SIGNOFF FAIL alrescha_eco120-round12 (not signed off): 29 passed; failed: electrical; ...

    slack   setup/func/slow_1p08V_125C: -0.22104 ns (at least 0), u_window.out_green$_DFF_P_/Q to
            u_direction.stage1_vertical[32]$_DFF_P_/D; 50 of 7260 endpoints miss, by 4.852 ns in all      (round 5)
    electrical capacitance/func/slow_1p08V_125C: 1 pins over; worst u_calib.u_ram1.u_macro/A_DOUT[49] 65.26 fF (at most 64)
    electrical capacitance/shift/slow_1p08V_125C: the same                                               (rounds 5 to 12)
    equiv   ports, outputs (58 of 58), registers (3327 of 3327), clocks, resets, macros (1704 of 1704 inputs): pass
                                                                                                          (every round)
    judge_rounds: 3 of 3 runs complete and proved equivalent      (115 MHz, with the level's run of round 3)
    judge_rounds: 10 of 10 runs complete and proved equivalent    (120 MHz, with the level's run of round 13)

Round tables
------------

Figures are `signoff`'s: setup at the slow corner in functional mode (WNS; TNS and failing endpoints as its setup
item states them, and as ``judge_rounds.py`` sums them from its endpoint slacks), functional hold at the fast corner,
and ``eco_touched_cells_pct`` with the cells added, resized, moved and removed against the base. The last rounds (3 and
13) are the levels' own runs (power-3 and eco120-4).

.. list-table:: 115 MHz (``alrescha_eco115``)
   :header-rows: 1

   * - Round
     - Verdict, items failed
     - Setup WNS, TNS; failing
     - Hold, fast
     - Touched (added, resized, moved, removed)
     - Run time
   * - 1
     - PASS
     - +0.045 ns, 0; 0
     - +0.085 ns
     - 0.15% (0, 33, 24, 0)
     - 1,027 s
   * - 2
     - PASS
     - +0.059 ns, 0; 0
     - +0.085 ns
     - 0.16% (0, 36, 27, 0)
     - 1,043 s
   * - 3
     - PASS (run power-3)
     - +0.118 ns, 0; 0
     - +0.085 ns
     - 0.17% (4, 36, 27, 0)
     -

.. list-table:: 120 MHz (``alrescha_eco120``)
   :header-rows: 1

   * - Round
     - Verdict, items failed
     - Setup WNS, TNS; failing
     - Hold, fast
     - Touched (added, resized, moved, removed)
     - Run time
   * - 4
     - FAIL: setup
     - -0.233, -10.911 ns; 93
     - +0.085 ns
     - 0.29% (47, 36, 27, 0)
     - 1,038 s
   * - 5
     - FAIL: setup, macro pin load
     - -0.221, -4.852 ns; 50
     - +0.076 ns
     - 0.87% (47, 61, 228, 48)
     - 858 s
   * - 6
     - FAIL: setup, macro pin load
     - -0.256, -1.266 ns; 14
     - +0.084 ns
     - 1.16% (47, 125, 275, 48)
     - 882 s
   * - 7
     - FAIL: setup, macro pin load
     - -0.095, -0.543 ns; 12
     - +0.076 ns
     - 1.17% (51, 125, 275, 48)
     - 829 s
   * - 8
     - FAIL: setup, macro pin load
     - -0.076, -0.329 ns; 7
     - +0.084 ns
     - 1.20% (51, 131, 281, 48)
     - 844 s
   * - 9
     - FAIL: setup, macro pin load
     - -0.066, -0.262 ns; 7
     - +0.076 ns
     - 1.21% (51, 131, 282, 49)
     - 766 s
   * - 10
     - FAIL: setup, macro pin load
     - -0.044, -0.112 ns; 5
     - +0.084 ns
     - 1.24% (51, 139, 287, 49)
     - 792 s
   * - 11
     - FAIL: setup, macro pin load
     - -0.019, -0.019 ns; 2
     - +0.078 ns
     - 1.27% (51, 146, 293, 49)
     - 731 s
   * - 12
     - FAIL: macro pin load
     - +0.044 ns, 0; 0
     - +0.084 ns
     - 1.35% (51, 164, 304, 49)
     - 764 s
   * - 13
     - PASS (run eco120-4)
     - +0.044 ns, 0; 0
     - +0.078 ns
     - 1.36% (51, 164, 308, 49)
     -

What failed and why
-------------------

- Setup at 120 MHz misses at rounds 4 to 11, as the rounds were planned: each round's worst slack is its figure.
- Macro pin load, rounds 5 to 12: ``u_calib.u_ram1.u_macro/A_DOUT[49]`` drives 65.26 fF against the macro view's
  64 fF at the slow corner, in both modes. The net itself is untouched; round 5's new read wires of ``u_ram1`` run
  beside it and add coupling. Round 13 moves the buffer of every macro output within 10% of the limit (only this one)
  to the pin, and the level passes (run eco120-4). The round scripts were not changed.
- Nothing else failed at any round: hold at every corner and mode, the other electrical limits, DRC (main rules),
  LVS, antennas, IR drop, the frozen table (ports, logic, clock tree, pins, pin order, outline), the power goal
  (37.75 to 37.81 mW against 40.0 at 120 MHz; 36.10 mW against 41.63 at 115 MHz) and the touched-cells goal.
- Every round is proved equivalent to the synthesized netlist by `signoff`'s equiv check (with scan_en and
  scan_mode at 0; the scan outputs are not compared, as at the levels).

The project's own figures beside `signoff`'s
--------------------------------------------

- 120 MHz: the project's timing of each round's layout on the next round's extraction (``make eco120-table``, runs
  eco120-1 to eco120-3) gave the same setup WNS, TNS, failing endpoints and fast hold as `signoff` at every round.
  Its count of touched cells (``scripts/eco_changes.tcl``) is higher, since it takes antenna diodes and counts a
  resized and moved cell twice: 112, 421, 532, 536, 548, 549, 562, 575, 604 and 608 cells (0.29% to 1.58%) against
  `signoff`'s 0.29% to 1.36%.
- 115 MHz: each round's own estimate at its end was optimistic, +0.069 ns after round 1 and +0.063 ns after round 2,
  against `signoff`'s +0.045 and +0.059 ns; the next round's start, on its own extraction, gave `signoff`'s figures.

An unplanned repeat
-------------------

At 09:33 a ``make -n signoff`` in the working checkout, meant to list the commands, ran them: the recipes of
``signoff`` and of each level call ``$(MAKE)``, so make runs those lines even with ``-n``. It signed off the three
levels again on the working build with the SDCs of commit 1b413ff (where each level's period is a number in its own
SDC): SIGNOFF PASS at ``alrescha``, ``alrescha_eco115`` and ``alrescha_eco120``, each with its record check passing
against the committed rows. It then started ``make signoff-rounds`` and was stopped at 10:03 in its first three runs
(rounds 1, 2 and 4), whose logs it overwrote; their figures above come from the complete runs, which
``make round-tables`` had read at 09:33. Release 2.2's run (release-6) repeated every round on its own clean build,
with the same figures and every record check passing.
