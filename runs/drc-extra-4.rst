DRC extra 4
===========

IHP's extra DRC rules on the three levels of revision B, through `signoff` with the deck variants
``signoff/alrescha_extra_drc.toml``, ``signoff/alrescha_eco115_extra_drc.toml`` and
``signoff/alrescha_eco120_extra_drc.toml`` (each the level's configuration with ``[decks] extra_rules = true``). They
ran in the working build folder, the base and 115 MHz runs side by side, beside the 120 MHz rounds::

    signoff run signoff/alrescha_extra_drc.toml --only lock,drc --out build/signoff/extra_drc_base

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1714 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

    signoff run signoff/alrescha_eco115_extra_drc.toml --only lock,drc --out build/signoff/extra_drc_eco115

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1727 s

The base and 115 MHz layouts are those of release 2.0: their DEFs are byte-equal to the clean build of run release-4
(``build/flow/6_final.def`` and ``build/eco/round3/6_final.def``), and the databases have sha256 ebbfd4d42809b6f2...
and 389a23c1a0ed3e6e... In each run the deck item reports 862 KLayout rules and no marker, and the GDS holds every
shape and cell of the database. Revision B's 22 clock gates, its tree of sg13g2_buf_4, buf_8 and buf_16, the repair
and fix stages' buffers, and the 115 MHz rounds' cells gave no marker of the main or the extra rules.

The 120 MHz layout (round 13 of run eco120-4, database sha256 f4d50caa5eb65284...) ran beside the level's second sign-off::

    signoff run signoff/alrescha_eco120_extra_drc.toml --only lock,drc --out build/signoff/extra_drc_eco120

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1728 s

Its deck item, too, reports 862 KLayout rules and no marker, and the GDS holds every shape and cell of the
database: round 5's buf_16 at the calibration macros' pins, the 47 buffers of rounds 4 and 7, the resized and moved
cells and their rerouted nets gave none. A first run on round 12's layout was stopped after 12 minutes once round 13
was needed, and left no result.
