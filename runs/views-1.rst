Views 1
=======

The first full run of the hand-off views' two checks: the timing models against flat timing at the four levels and
three corners, and revision C's views under the cell name ``alrescha_c`` against the same views written without the
rename. The scripts are commit f18e517's; the layouts are release 3.0's (the routed databases and GDS of run
release-7, commit 1645212, unchanged). The views sessions ran by the recipes of ``make views``, ``make eco-views``,
``make eco120-views`` and ``make c-views`` as ``make -n`` prints them (at commit b77c7cb, whose views sessions differ
from f18e517's only in also writing OpenROAD's timing models), on 2026-12-25 from 22:48 UTC at 8 threads; the models,
the rename and both checks ran at f18e517 from 23:15. Release 3.1's ``make signoff`` (run release-8) runs the same
stages and checks from an empty build folder.

What the views stage writes
---------------------------

Each level's views are written one OpenROAD session a corner (``flow/scripts/views.tcl``). The LEF, netlist, SDCs,
spare list and GDS of revision B's three levels are byte-equal to release 3.0's, and the SPEF files differ from them
in the ``*DATE`` line only. New are a DEF view and the timing models, which ``scripts/model_views.py write`` now
writes from those views (below).

Timing models
-------------

Release 3.0's models came from ``write_timing_model`` in the OpenROAD views session. Measured against flat timing
(third table below), they had two faults:

- ``write_timing_model`` leaves ``set_timing_derate`` out (OpenROAD's tracker has this as issue 4359,
  "write_timing_model doesn't consider set_timing_derate"). Its setup and hold values are nominal, and a top that
  derates the model's delay arcs by the SDC's 5% cannot give them the block's own on-chip variation, which widens
  the window on both sides by the derate on the tree and the data path: their setup and hold values were 88 to 290
  ps short at the slow corner on revision B and up to 363 ps on revision C, on hold as on setup.
- Their clock to output read 38 to 61 ps late against flat timing at the slow corner and 16 to 24 ps late at the
  fast corner, so a receiver's hold read on them was optimistic by up to 24 ps. The same command in OpenSTA
  (``sta``), on the views' netlist and SPEF of the corner in the context below without derates, gave clock to output
  within 1 ps of flat timing; the cause of the difference in the OpenROAD session was not found.

``scripts/model_views.py write`` therefore writes each model with OpenSTA from the delivered netlist and SPEF (the
output pins keep the capacitance of the port's wire, which the tables leave out), and gives every setup and hold
value the difference between flat timing with the SDC's derates and without them, per port and edge. The writer's
context keeps the SDC's exceptions that start at ports alone (the resets' 8 ns bound and false hold), so the reset
ports have a setup arc and no hold arc, as in release 3.0's models; the check compares no reset port. Against release
3.0's models, the new ones have the same signal pins and arcs, no ``VDD`` and ``VSS`` pins (OpenROAD's had both, as
signal inputs without arcs), and an ``area`` of the cells' sum (1,838,816 um2 at the base) where OpenROAD's had
2,467,508 um2; the LEF gives the outline.

The check (``scripts/model_views.py check``) reads one SDC in both contexts, made from the level's hand-off SDC:
its clocks, case analysis, derates and port loads (0.010 pF), every constrained port given a delay of 0 against its
clock, no uncertainty, the two clocks false to each other. The hand-off SDC sets no input transition, so inputs
switch at 0 ns. Flat timing is OpenSTA on the views' netlist and SPEF of the corner; the model is read in a wrapper
with ideal clocks at its pins, since the views carry the tree's insertion delay inside. Arcs, by port and edge:
setup = period - setup slack, hold = - hold slack, clock to output max = period - setup slack, min = hold slack. A
difference passes within max(20 ps, 2% of the flat arc); no port group needed another bound. The setup and hold
agreement shows write_timing_model's nominal values equal to flat nominal timing and the rewrite sound; the variation
itself is flat timing's, so that part is not an independent model.

The hand-off models
~~~~~~~~~~~~~~~~~~~

Largest difference, model minus flat, in ps, by port group: setup and hold / clock to output (maximum and minimum
arcs), each the one of largest size; the last column counts misses of the 596 port and edge arcs of a corner.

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
     - +0.0 / -
     - - / -0.7
     - -0.0 / -0.8
     - -0.0 / -0.7
     - 0
   * - alrescha
     - typ
     - -0.0 / -
     - - / -0.5
     - +0.0 / -0.6
     - +0.0 / -0.5
     - 0
   * - alrescha
     - fast
     - +0.0 / -
     - - / -0.4
     - +0.0 / -0.5
     - -0.0 / -0.5
     - 0
   * - alrescha_eco115
     - slow
     - -0.0 / -
     - - / -0.7
     - -0.0 / -0.8
     - -0.0 / -0.7
     - 0
   * - alrescha_eco115
     - typ
     - +0.0 / -
     - - / -0.5
     - +0.0 / -0.6
     - -0.0 / -0.5
     - 0
   * - alrescha_eco115
     - fast
     - -0.0 / -
     - - / -0.4
     - -0.0 / -0.5
     - +0.0 / -0.5
     - 0
   * - alrescha_eco120
     - slow
     - +0.0 / -
     - - / -0.7
     - +0.0 / -0.8
     - -0.0 / -0.7
     - 0
   * - alrescha_eco120
     - typ
     - +0.0 / -
     - - / -0.5
     - -0.0 / -0.6
     - -0.0 / -0.5
     - 0
   * - alrescha_eco120
     - fast
     - +0.0 / -
     - - / -0.4
     - -0.0 / -0.5
     - +0.0 / -0.5
     - 0
   * - alrescha_c
     - slow
     - +0.0 / -
     - - / -0.8
     - +0.0 / -0.7
     - +0.0 / -0.6
     - 0
   * - alrescha_c
     - typ
     - +0.0 / -
     - - / -0.5
     - +0.0 / -0.6
     - -0.0 / -0.6
     - 0
   * - alrescha_c
     - fast
     - +0.0 / -
     - - / -0.4
     - -0.0 / -0.5
     - +0.0 / -0.6
     - 0

Every level passes::

    model_views: alrescha: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco115: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_eco120: 36 groups and arcs, 0 misses: PASS
    model_views: alrescha_c: 36 groups and arcs, 0 misses: PASS

The base's rows at the slow corner, as the check prints them (build/model_check/alrescha.txt)::

    corner | group | arc | ports x edges | worst flat | worst model | spread flat | spread model | largest difference | at | bound | result
    slow | pixel input | setup | 58 | -0.1476 | -0.1476 | 0.8637 | 0.8636 | +0.0000 | pix_in_data[1] rise | 0.0202 | pass
    slow | pixel input | hold | 58 | 1.3716 | 1.3716 | 0.7987 | 0.7987 | -0.0000 | pix_in_valid fall | 0.0274 | pass
    slow | HDR output | clock to output max | 50 | 3.4160 | 3.4156 | 0.6937 | 0.6936 | -0.0007 | hdr_out_data[9] rise | 0.0677 | pass
    slow | HDR output | clock to output min | 50 | 2.4630 | 2.4628 | 0.6277 | 0.6275 | -0.0006 | hdr_out_data[9] rise | 0.0612 | pass
    slow | register port | setup | 92 | 3.7475 | 3.7474 | 3.9485 | 3.9485 | -0.0000 | reg_addr[5] rise | 0.0541 | pass
    slow | register port | hold | 92 | 0.7244 | 0.7244 | 0.8346 | 0.8346 | +0.0000 | reg_addr[11] fall | 0.0200 | pass
    slow | register port | clock to output max | 66 | 2.8450 | 2.8448 | 0.7665 | 0.7666 | -0.0008 | reg_rdata[4] rise | 0.0548 | pass
    slow | register port | clock to output min | 66 | 1.8805 | 1.8802 | 0.6935 | 0.6936 | -0.0007 | reg_rdata[4] rise | 0.0496 | pass
    slow | scan in and out | setup | 16 | -0.0278 | -0.0278 | 0.8706 | 0.8706 | -0.0000 | scan_in[2] fall | 0.0200 | pass
    slow | scan in and out | hold | 16 | 1.2508 | 1.2508 | 0.9113 | 0.9113 | -0.0000 | scan_in[5] fall | 0.0200 | pass
    slow | scan in and out | clock to output max | 16 | 3.9069 | 3.9062 | 1.2749 | 1.2747 | -0.0007 | scan_out[0] rise | 0.0781 | pass
    slow | scan in and out | clock to output min | 16 | 2.3813 | 2.3809 | 1.1535 | 1.1533 | -0.0006 | scan_out[0] rise | 0.0707 | pass

Over every port and edge (the check's functions run again, printing the range):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup and hold, largest absolute (slow, typ, fast)
     - Clock to output, range (slow; typ; fast)
   * - alrescha
     - 0.012, 0.015, 0.012 ps
     - -0.81 to +0.16; -0.62 to +0.03; -0.52 to 0.00 ps
   * - alrescha_eco115
     - 0.019, 0.012, 0.015 ps
     - -0.82 to +0.16; -0.62 to +0.03; -0.51 to 0.00 ps
   * - alrescha_eco120
     - 0.042, 0.015, 0.016 ps
     - -0.81 to +0.16; -0.63 to +0.03; -0.52 to 0.00 ps
   * - alrescha_c
     - 0.023, 0.012, 0.012 ps
     - -0.79 to +0.08; -0.64 to +0.07; -0.55 to -0.05 ps

Setup and hold agree to 0.05 ps and clock to output to 1 ps at every level and corner.

OpenSTA's models before the variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

write_timing_model's models as OpenSTA writes them (``build/views/LEVEL_work``, ``build/c/views_work``), each corner
alone with ``--model``: setup and hold / clock to output in ps, misses of 596.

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
     - - / -1
     - -290 / -1
     - -164 / -1
     - 332
   * - alrescha
     - typ
     - -109 / -
     - - / -0
     - -177 / -1
     - -102 / -0
     - 332
   * - alrescha
     - fast
     - -73 / -
     - - / -0
     - -114 / -0
     - -68 / -0
     - 332
   * - alrescha_eco115
     - slow
     - -174 / -
     - - / -1
     - -290 / -1
     - -164 / -1
     - 332
   * - alrescha_eco115
     - typ
     - -109 / -
     - - / -0
     - -177 / -1
     - -102 / -0
     - 332
   * - alrescha_eco115
     - fast
     - -73 / -
     - - / -0
     - -114 / -0
     - -68 / -0
     - 332
   * - alrescha_eco120
     - slow
     - -174 / -
     - - / -1
     - -290 / -1
     - -161 / -1
     - 332
   * - alrescha_eco120
     - typ
     - -109 / -
     - - / -0
     - -177 / -1
     - -100 / -0
     - 332
   * - alrescha_eco120
     - fast
     - -73 / -
     - - / -0
     - -114 / -0
     - -67 / -0
     - 332
   * - alrescha_c
     - slow
     - -153 / -
     - - / -1
     - -363 / -1
     - -178 / -1
     - 332
   * - alrescha_c
     - typ
     - -95 / -
     - - / -0
     - -219 / -1
     - -108 / -1
     - 332
   * - alrescha_c
     - fast
     - -64 / -
     - - / -0
     - -138 / -0
     - -71 / -1
     - 332

Release 3.0's models
~~~~~~~~~~~~~~~~~~~~

The models that release 3.0 delivered (OpenROAD's write_timing_model in the views session, the files of run
release-7's build), each corner alone with ``--model`` against the same flat timing (revision C's under the cell name
``alrescha`` of its views then): setup and hold / clock to output in ps, misses of 596. Over every port and edge,
model minus flat: setup and hold -290 to -88 ps at the slow corner (revision C -363 to -97), -114 to -37 ps at the
fast corner (C -138 to -38); clock to output +38 to +61 ps at the slow corner and +16 to +24 ps at the fast corner
at all four levels.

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

Bad inputs
~~~~~~~~~~

``tests/model_views_bad.sh`` (in ``make signoff``, on the base at the slow corner)::

    PASS driving_cell: model_views: alrescha slow: pix_in_eof setup rise: model -0.5977 flat -0.5607 ns, difference -0.0370 over 0.0200: FAIL
    PASS no_variation: model_views: alrescha slow: pix_in_eof setup rise: model -0.7197 flat -0.5607 ns, difference -0.1589 over 0.0200: FAIL
    PASS no_views: model_views: no view build/tests/model_views_bad/none/alrescha_func.sdc
    PASS good: model_views: alrescha: 12 groups and arcs, 0 misses: PASS
    model_views_bad: 4 passed, 0 failed

The model written with the flow SDC's driving cell (``sg13g2_buf_2``) on every input, given the variation as the
hand-off models are, missed in every port group: 582 of the 596 arcs, setup and hold by 60 to 64 ps and clock to
output by 82 to 91 ps. ``tests/model_views_sdc_bad.sh`` (in CI) stops the check's SDC
reading on an unknown command, a port delay in another form, one clock and a missing SDC.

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
    rename_views: build/views/c/alrescha_c_slow.lib: 3779 lines, 3 differ from alrescha_slow.lib, each in the name only
    rename_views: build/views/c/alrescha_c_typ.lib: 3779 lines, 3 differ from alrescha_typ.lib, each in the name only
    rename_views: build/views/c/alrescha_c_fast.lib: 3779 lines, 3 differ from alrescha_fast.lib, each in the name only
    rename_views: build/views/c/alrescha_c_slow.spef: 1514597 lines, 1 differ from alrescha_slow.spef, each in the name only
    rename_views: build/views/c/alrescha_c_typ.spef: 1514597 lines, 1 differ from alrescha_typ.spef, each in the name only
    rename_views: build/views/c/alrescha_c_fast.spef: 1514597 lines, 1 differ from alrescha_fast.spef, each in the name only
    rename_views: 13 views of alrescha_c against alrescha: PASS

The XOR runs on every layer of the two top cells in KLayout's deep mode; the other 204 cells must have the same
names. On a copy of these views with one figure
of alrescha_c_slow.lib changed (``build/tests/rename_real_bad``), the check failed::

    rename_views: build/tests/rename_real_bad/alrescha_c_slow.lib:94: differs beyond the name: '          values("9.99999");' against '          values("1.83047");'
    rename_views: 13 views of alrescha_c against alrescha: FAIL

``tests/rename_views_bad.sh`` (in CI) fails it on small views on a changed figure in a Liberty, SPEF and DEF view, a
line more, a place still naming ``alrescha``, a renamed instance, a GDS shape more, a GDS top left unnamed and a
missing view, and passes the faithful rename.

Times: writing the models took 37 s for the four levels side by side, the model check about 11 s a level, the rename
3 s and its check 28 s.
