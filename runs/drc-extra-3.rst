DRC extra 3
===========

IHP's extra DRC rules on both metal revisions of release 1.2, through `signoff` with the two deck variants
(``signoff/alrescha_fix1_extra_drc.toml`` and ``signoff/alrescha_eco115_fix1_extra_drc.toml``, each the metal
level's configuration with ``[decks] extra_rules = true``). They ran in the working build folder on the layouts of
runs fix1-1 and fix1-2, beside other runs::

    signoff run signoff/alrescha_fix1_extra_drc.toml --only lock,drc --out build/signoff/extra_drc_fix1

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1948 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

    signoff run signoff/alrescha_eco115_fix1_extra_drc.toml --only lock,drc --out build/signoff/extra_drc_eco115_fix1

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1766 s

In each run the deck item reports 862 KLayout rules and no marker, and the GDS holds every shape and cell of the
database. The new and rerouted wires of the 46 nets, and the pin access on the 16 used spares, gave no marker of
the main or the extra rules. The density rules were not run, as for release 1.1: the fill is the die's.
