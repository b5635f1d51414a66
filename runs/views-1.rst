Views 1
=======

The first full run of the hand-off views' two checks: the timing models against flat timing at the four levels and
three corners, and revision C's views under the cell name ``alrescha_c`` against the same views written without the
rename. The scripts are commit b77c7cb's; the layouts are release 3.0's (the routed databases and GDS of run
release-7, commit 1645212, unchanged). The views were written by the recipes of ``make views``, ``make eco-views``,
``make eco120-views`` and ``make c-views`` as ``make -n`` prints them, on 2026-12-25 from 22:48 UTC, at 8 threads.
Release 3.1's ``make signoff`` (run release-8) runs the same stages and checks from an empty build folder.

What the views stage writes
---------------------------

Each level's views are written one session a corner (``flow/scripts/views.tcl``). The LEF, netlist, SDCs, spare list
and GDS of revision B's three levels are byte-equal to release 3.0's, and the SPEF files differ from them in the
``*DATE`` line only. New are a DEF view and the timing models as ``scripts/model_views.py ocv`` writes them (below).

Timing models
-------------

``write_timing_model`` leaves ``set_timing_derate`` out (OpenROAD's tracker has this as issue 4359,
"write_timing_model doesn't consider set_timing_derate"). Its setup and hold values are therefore nominal, and a top
that derates the model's delay arcs by the SDC's 5% cannot give them the block's own on-chip variation, which widens
the window on both sides by the derate on the tree and the data path. It also gives each output pin the capacitance
of the port's wire, which OpenSTA adds to the load, while the clock-to-output tables already hold that wire.
``scripts/model_views.py ocv`` writes each hand-off model from write_timing_model's: each setup and hold value gets
the difference between flat timing with the SDC's derates and without them, per port and edge, and each output pin's
capacitance is set to 0. The check below then compares the model with flat timing; on the input side it measures
write_timing_model's nominal values against flat nominal timing and the rewrite, since the variation comes from flat
timing itself.

The check (``scripts/model_views.py check``) reads one SDC in both contexts, made from the level's hand-off SDC:
its clocks, case analysis, derates and port loads (0.010 pF), every constrained port given a delay of 0 against its
clock, no uncertainty, the two clocks false to each other. The hand-off SDC sets no input transition, so inputs
switch at 0 ns. Flat timing is OpenSTA on the views' netlist and SPEF of the corner; the model is read in a wrapper
with ideal clocks at its pins, since the views carry the tree's insertion delay inside. Arcs, by port and edge:
setup = period - setup slack, hold = - hold slack, clock to output max = period - setup slack, min = hold slack. A
difference passes within max(20 ps, 2% of the flat arc); no port group needed another bound.

The hand-off models
~~~~~~~~~~~~~~~~~~~

Largest difference, model minus flat, in ps, by port group: setup and hold (largest absolute) / clock to output
(signed, with its bound in brackets). Arcs: the count of port and edge pairs compared at the corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Pixel input
     - HDR output
     - Register port
     - Scan in and out
     - Arcs
   * - alrescha
     - slow
     - 0.0 / -
     - - / +36.4 (65)
     - 0.0 / +37.4 (55)
     - 0.0 / +38.7 (74)
     - 596
   * - alrescha
     - typ
     - 0.0 / -
     - - / +24.2 (41)
     - 0.0 / +24.8 (34)
     - 0.0 / +25.9 (45)
     - 596
   * - alrescha
     - fast
     - 0.0 / -
     - - / +16.1 (28)
     - 0.0 / +16.5 (23)
     - 0.0 / +17.0 (28)
     - 596
   * - alrescha_eco115
     - slow
     - 0.0 / -
     - - / +36.4 (65)
     - 0.0 / +37.4 (55)
     - 0.0 / +38.7 (74)
     - 596
   * - alrescha_eco115
     - typ
     - 0.0 / -
     - - / +24.2 (41)
     - 0.0 / +24.8 (34)
     - 0.0 / +25.9 (45)
     - 596
   * - alrescha_eco115
     - fast
     - 0.0 / -
     - - / +16.1 (28)
     - 0.0 / +16.5 (23)
     - 0.0 / +17.0 (28)
     - 596
   * - alrescha_eco120
     - slow
     - 0.0 / -
     - - / +36.4 (65)
     - 0.0 / +37.4 (55)
     - 0.0 / +38.7 (75)
     - 596
   * - alrescha_eco120
     - typ
     - 0.0 / -
     - - / +24.2 (41)
     - 0.0 / +24.8 (34)
     - 0.0 / +25.9 (45)
     - 596
   * - alrescha_eco120
     - fast
     - 0.0 / -
     - - / +16.1 (28)
     - 0.0 / +16.5 (23)
     - 0.0 / +17.0 (28)
     - 596
   * - alrescha_c
     - slow
     - 0.0 / -
     - - / +37.9 (64)
     - 0.0 / +37.6 (54)
     - 0.0 / +45.2 (79)
     - 596
   * - alrescha_c
     - typ
     - 0.0 / -
     - - / +25.1 (40)
     - 0.0 / +24.9 (34)
     - 0.0 / +29.5 (48)
     - 596
   * - alrescha_c
     - fast
     - 0.0 / -
     - - / +16.6 (27)
     - 0.0 / +16.5 (23)
     - 0.0 / +19.0 (31)
     - 596

Every level passes::

    model_views: alrescha: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco115: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco120: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_c: 36 groups and arcs, 0 misses: PASS

A part of the base's table at the slow corner, as the check prints it (build/model_check/alrescha.txt)::

    corner | group | arc | ports x edges | worst flat | worst model | spread flat | spread model | largest difference | at | bound | result
    slow | pixel input | setup | 58 | -0.1476 | -0.1476 | 0.8637 | 0.8636 | +0.0000 | pix_in_data[1] rise | 0.0202 | pass
    slow | pixel input | hold | 58 | 1.3716 | 1.3716 | 0.7987 | 0.7987 | -0.0000 | pix_in_valid fall | 0.0274 | pass
    slow | HDR output | clock to output max | 50 | 3.4160 | 3.4188 | 0.6937 | 0.6740 | +0.0364 | hdr_out_data[5] rise | 0.0654 | pass
    slow | HDR output | clock to output min | 50 | 2.4630 | 2.4834 | 0.6277 | 0.6098 | +0.0329 | hdr_out_data[5] rise | 0.0592 | pass

Over every port and edge (a second pass of the same functions, printing the range):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup and hold, largest absolute
     - Clock to output, range
     - Minimum clock to output, range
   * - alrescha
     - slow, typ, fast
     - 0.012, 0.015, 0.012 ps
     - -21.9 to +38.7, -9.3 to +25.9, -2.9 to +17.0 ps
     - -19.9 to +35.1, -8.4 to +23.5, -2.6 to +15.4 ps
   * - alrescha_eco115
     - slow, typ, fast
     - 0.019, 0.012, 0.015 ps
     - as alrescha
     - as alrescha
   * - alrescha_eco120
     - slow, typ, fast
     - 0.042, 0.015, 0.016 ps
     - as alrescha
     - as alrescha
   * - alrescha_c
     - slow, typ, fast
     - 0.023, 0.012, 0.012 ps
     - -21.4 to +45.2, -9.0 to +29.5, -2.7 to +19.0 ps
     - -19.4 to +40.9, -8.1 to +26.7, -2.4 to +17.2 ps

Setup and hold agree to 0.05 ps at every level and corner. Clock to output differs from flat timing by -22 to +45 ps
at the slow corner and -3 to +19 ps at the fast corner, all within the bound. The difference lies in write_timing_model's tables themselves: on the base's hdr_out_data[5] (a path
through a hold delay cell) its table at 0.001 pF reads 3.108 ns rising where flat timing gives 3.074 ns at the same
load, while hdr_out_eof agrees within 3 ps. Its cause was not found. For the top, the model's minimum clock to
output is up to 15 ps (revision B) and 17 ps (revision C) later than flat timing at the fast corner, so a receiver's
hold read on the model is optimistic by as much; at the slow corner a maximum arc up to 22 ps earlier makes a
receiver's setup optimistic by as much.

write_timing_model's own models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same check on the models as write_timing_model writes them (``build/views/*_work``, ``build/c/views_work``),
each corner alone with ``--model``. Largest difference in ps: setup and hold / clock to output; misses of 596.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Pixel input
     - HDR output
     - Register port
     - Scan in and out
     - Misses
   * - alrescha
     - slow
     - -174 / -
     - - / +52
     - -290 / +49
     - -164 / +60
     - 356
   * - alrescha
     - typ
     - -109 / -
     - - / +32
     - -177 / +32
     - -102 / +38
     - 353
   * - alrescha
     - fast
     - -73 / -
     - - / +21
     - -114 / +20
     - -68 / +24
     - 338
   * - alrescha_eco115
     - slow
     - -174 / -
     - - / +52
     - -290 / +49
     - -164 / +61
     - 356
   * - alrescha_eco115
     - typ
     - -109 / -
     - - / +32
     - -177 / +32
     - -102 / +39
     - 354
   * - alrescha_eco115
     - fast
     - -73 / -
     - - / +21
     - -114 / +20
     - -68 / +24
     - 338
   * - alrescha_eco120
     - slow
     - -174 / -
     - - / +52
     - -290 / +49
     - -161 / +60
     - 356
   * - alrescha_eco120
     - typ
     - -109 / -
     - - / +32
     - -177 / +32
     - -100 / +38
     - 354
   * - alrescha_eco120
     - fast
     - -73 / -
     - - / +21
     - -114 / +20
     - -67 / +24
     - 338
   * - alrescha_c
     - slow
     - -153 / -
     - - / +54
     - -363 / +50
     - -178 / +60
     - 332
   * - alrescha_c
     - typ
     - -95 / -
     - - / +34
     - -219 / +31
     - -108 / +38
     - 332
   * - alrescha_c
     - fast
     - -64 / -
     - - / +22
     - -138 / +20
     - -71 / +24
     - 332

Without the block's variation, the models' setup and hold values were short by up to 290 ps at the slow corner and
114 ps at the fast corner, which a top would read as slack it does not have, on hold too.

Bad inputs
~~~~~~~~~~

``tests/model_views_bad.sh`` (in ``make signoff``, on the base at the slow corner)::

    PASS driving_cell: model_views: alrescha slow: pix_in_eof setup rise: model -0.5977 flat -0.5607 ns, difference -0.0370 over 0.0200: FAIL
    PASS no_variation: model_views: alrescha slow: pix_in_eof setup rise: model -0.7197 flat -0.5607 ns, difference -0.1589 over 0.0200: FAIL
    PASS no_views: model_views: no view build/tests/model_views_bad/none/alrescha_func.sdc
    PASS good: model_views: alrescha: 12 groups and arcs, 0 misses: PASS
    model_views_bad: 4 passed, 0 failed

The model written with the SDC's driving cells (``VIEW_KEEP_DRIVING_CELL=1``) missed in every group, by 60 to 64 ps
on setup and hold and 115 to 130 ps on clock to output (582 misses of 596). ``tests/model_views_sdc_bad.sh`` (in CI)
stops the check's SDC reading on an unknown command, a port delay in another form, one clock and a missing SDC.

Revision C's views under its own name
-------------------------------------

``scripts/rename_views.py rename`` copies the views of the signed-off layout (``build/c/views``, cell ``alrescha``,
whose GDS is byte-equal to ``build/c/flow/6_final.gds``) to ``build/views/c`` under ``alrescha_c``, and ``check``
compares the two::

    rename_views: GDS XOR over 34 layers: 0 shapes
    rename_views: build/views/c/alrescha_c.lef: 1434 lines, 3 differ from alrescha.lef, each in the name only
    rename_views: build/views/c/alrescha_c.v: 190435 lines, 1 differ from alrescha.v, each in the name only
    rename_views: build/views/c/alrescha_c.def: 397779 lines, 1 differ from alrescha.def, each in the name only
    rename_views: build/views/c/alrescha_c_func.sdc: 409 lines, 1 differ from alrescha_func.sdc, each in the name only
    rename_views: build/views/c/alrescha_c_shift.sdc: 494 lines, 1 differ from alrescha_shift.sdc, each in the name only
    rename_views: build/views/c/alrescha_c_spares.csv: 522 lines, 1 differ from alrescha_spares.csv, each in the name only
    rename_views: build/views/c/alrescha_c_slow.lib: 3787 lines, 3 differ from alrescha_slow.lib, each in the name only
    rename_views: build/views/c/alrescha_c_typ.lib: 3787 lines, 3 differ from alrescha_typ.lib, each in the name only
    rename_views: build/views/c/alrescha_c_fast.lib: 3787 lines, 3 differ from alrescha_fast.lib, each in the name only
    rename_views: build/views/c/alrescha_c_slow.spef: 1514597 lines, 1 differ from alrescha_slow.spef, each in the name only
    rename_views: build/views/c/alrescha_c_typ.spef: 1514597 lines, 1 differ from alrescha_typ.spef, each in the name only
    rename_views: build/views/c/alrescha_c_fast.spef: 1514597 lines, 1 differ from alrescha_fast.spef, each in the name only
    rename_views: 13 views of alrescha_c against alrescha: PASS

The XOR runs on every layer of the two top cells in KLayout's deep mode; the other 204 cells must have the same
names. On a copy of these views with one figure of alrescha_c_slow.lib changed, the check failed::

    rename_views: /var/cache/t31-badc/alrescha_c_slow.lib:94: differs beyond the name: '          values("9.99999");' against '          values("1.83047");'
    rename_views: 13 views of alrescha_c against alrescha: FAIL

``tests/rename_views_bad.sh`` (in CI) fails it on small views on a changed figure in a Liberty, SPEF and DEF view, a
line more, a place still naming ``alrescha``, a renamed instance, a GDS shape more, a GDS top left unnamed and a
missing view, and passes the faithful rename.

Times: the model rewrite took about 20 s a level, the model check 11 s a level, the rename 3 s and its check 28 s.
