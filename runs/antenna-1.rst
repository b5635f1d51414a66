Antenna 1
=========

The strict antenna check (``scripts/check_antenna_strict.sh``) run by hand on revision B's base layout at 110 MHz,
which the flow has no diodes at the macros' edges for. The build was ``make gds`` from an empty build folder at commit
2cf5442 with the macro-diode scripts of the next commit in the tree, which do nothing at revision B: the routed
picture ``build/flow/routed.png`` is byte-equal to runs/routed.png, so the layout is release 3.1's base. The 115 and
120 MHz levels were not measured.

::

    ALR_ANTENNA_THREADS=7 scripts/check_antenna_strict.sh build/flow/6_final.gds alrescha build/antenna_b

    check_antenna_strict: KLayout exit 0 after 828 s
    check_antenna_strict: Ant.b_Metal3: 2 markers, cumulative ratio up to 200.2
    check_antenna_strict: Ant.b_Metal4: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_Metal5: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_TopMetal1: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: Ant.b_TopMetal2: 2 markers, cumulative ratio up to 200.5
    check_antenna_strict: 31 categories, 10 markers
    check_antenna_strict: FAIL

The ten markers are two gates inside ``u_line_store.u_ram3.u_macro`` at (1639.275, 867.085) and (1639.275, 869.11)
um, 8.1 um from its pin A_DIN[59] on net ``net11564``, which runs from a sg13g2_buf_16 at (811.7, 901.6) um and a
sg13g2_buf_1 at (1637.3, 1060.1) um. Their cumulative ratio is 200.2 at Metal3 and 200.5 from Metal4 on, against the
technology's limit of 200. The nets were mapped to the markers by the macro pin nearest each marker in the routed
database. No other gate of the block or its six macros has a marker.
