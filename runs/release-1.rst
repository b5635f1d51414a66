Release 1
=========

Release 1.0 is commit 085951a. On a clean clone of it, with an empty build folder, one ``make signoff`` (no
``RECORD``) built the base revision from the RTL, signed it off, applied ECO round 1, and signed off the 115 MHz
revision, with every own check passing at both levels. It took 64 minutes at 8 threads::

    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

Both runs compared their figures with ``runs/signoff.csv`` and passed the record check. The release bars then passed
at both levels on the same build::

    signoff run signoff/alrescha.toml --release --out build/signoff/release_base
    SIGNOFF PASS alrescha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/alrescha_eco115.toml --release --out build/signoff/release_eco115
    SIGNOFF PASS alrescha_eco115: 31 passed; not applicable: rebuilt, levels, faults

The base DEF of this build equals that of sign-off 4 (commit b679c92) and of sign-off 3, and the 115 MHz revision's
DEF equals that of sign-off 4, so both layouts repeat exactly at 8 threads, and the figures of sign-off 4 stand for
the release. The own checks that passed: ``check-clock`` at both corners on both revisions, ``check-floorplan``,
``check-scan`` with its bad-input test on both, ``check-clock-gate``, the macro fan-in reset check and the four-state
reset check on both final netlists, and ``check-frozen-cells`` with its bad-input test.

Commits after 085951a change only run records, documents, the README and two separate configurations for the density
and the extra rules. None of them is an input of a build stage or of the two sign-off configurations. What a
release leaves out is listed in the README under Open: the density rules fail on the unfilled block, IHP's extra
rules ran outside the release bars (clean on both revisions, run drc-extra-1), and the 115 MHz revision has 31 ps
of setup margin.
