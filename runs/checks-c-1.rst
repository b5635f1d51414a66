Checks C 1
==========

The checks that revision C's sign-off leaves out, run by hand on its sixth sign-off's layout (run signoff-c-3, commit
8661480; ``build/c/flow/6_final.odb`` of its clean clone, sha256 6fcecbb876d0f626...). They ran at commit f5b6df4 and
its next commit, which add only documents and the two deck configurations, while release 3.0's build ran beside them.

IHP's extra DRC rules
---------------------

``signoff/alrescha_c_extra_drc.toml`` is revision C's configuration with ``[decks] extra_rules = true``::

    signoff run signoff/alrescha_c_extra_drc.toml --only lock,drc -j 2 --out build/signoff/extra_drc_c

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2493 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item ran 862 KLayout rules with no marker, and the GDS holds every shape and cell of the database. Revision
C's 28 clock gates, the fix stage's skew, capture-gate and macro clock buffers and the read capture rows beside the
macros' pins gave no marker of the main or the extra rules.

Density
-------

``signoff/alrescha_c_density.toml`` is revision C's configuration with ``[decks] density = true``::

    signoff run signoff/alrescha_c_density.toml --only lock,drc -j 2 --out build/signoff/density_c

    FAIL  drc          3 of 15 items passed, 461 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (976.80, 608.58) in alrescha
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (976.80, 608.58) in alrescha
            fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

Twelve rules fail, every one a minimum density, as on revision B (run drc-extra-1): global Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2, and the Metal2 to Metal5 coverage of 800 x 800 um windows. The block carries no fill and
leaves TopMetal2 to the die's straps; fill stays with the die's fill step, as the Integration Notes say.

Decap reach
-----------

``scripts/decap_reach.tcl`` on the same database with revision C's settings and SDC, 4 threads. The window is the
mean ``clk_pix`` arrival at the typical corner that `signoff` gave in run signoff-c-3
(``clock_arrival_clk_pix_func_typ_1p20V_25C_ns``, 1.322 ns, revision B's 1.33 ns being the same figure), taken as
1.32 ns::

    ALR_LEVEL=c REACH_DB=build/c/flow/6_final.odb REACH_OUT=build/reach_c REACH_WINDOW_NS=1.32 \
        REACH_SDC=flow/constraints/alrescha_c_func.sdc openroad -no_init -no_splash -threads 4 -exit scripts/decap_reach.tcl

    decap_reach: constraints alrescha_c_func.sdc
    decap_reach: decap 202.2 pF in the channel, 931.3 pF in the main band
    decap_reach: loop spread resistance x channel decap = 0.5809 ohm x 202.2 pF = 0.117 ns
    decap_reach: charge sharing with the main band's decap, 0.5809 ohm x 166.1 pF = 0.096 ns; 100.0% settled in the 1.32 ns window
    decap_reach: three time constants 0.352 ns against 1.32 ns: PASS

Revision C holds most of its decap in the main band (931 pF against revision B's 612 pF), beside the flops, so its
three time constants are a third of revision B's (1.128 to 1.135 ns).
