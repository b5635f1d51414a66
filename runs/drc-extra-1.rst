DRC extra 1
===========

IHP's extra DRC rules are left out of a sign-off of over 10,000 cells, also at a release, so they had not run on a
signed-off layout. ``signoff/alrescha_extra_drc.toml`` is the base configuration with ``[decks] extra_rules = true``
and nothing else changed. It ran once through `signoff` itself on the base layout of sign-off 3 (commit 3252ca3)::

    signoff run signoff/alrescha_extra_drc.toml --only lock,drc --out build/signoff_extra_drc

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3263 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The front-end, back-end, well and six extra-rule partitions of the deck gave no marker. The run took 54 minutes. The
base layout of sign-off 4 (commit b679c92), which the ECO starts from, has a DEF equal to this one line for line,
and ``strmcmp`` found no difference between the two GDS files, so the result holds for it.

The 115 MHz revision of release 1.0 (commit 085951a) ran the same way with ``signoff/alrescha_eco115_extra_drc.toml``,
the ECO configuration with ``extra_rules = true``::

    signoff run signoff/alrescha_eco115_extra_drc.toml --only lock,drc --out build/signoff_eco115_extra_drc

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3599 s

Its 74 rerouted nets and 25 resized cells gave no marker of the main or the extra rules.
Density
-------

``signoff/alrescha_density.toml`` is the base configuration with ``[decks] density = true``, the kit's density rules
after fill. It ran once on the same layout with ``--only drc`` (11 minutes) and failed::

    FAIL  drc          3 of 16 items passed, 649 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1022.16, 638.82) in alrescha
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1022.16, 638.82) in alrescha
            fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

Every failing rule is a minimum density: global Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the Metal1 to
Metal5 coverage of 800 x 800 um windows. The block carries no Activ or metal fill, and TopMetal2 is left empty for
the die's straps. The windowed rules span the die, so fill is left to the die's fill step and the integration
notes say so. This stays open: no fill was added to the block, and the 115 MHz revision was not run with the density rules.
