Release 1.2
===========

Release 1.2 is commit 18498f1 with the databases that run 020 built. Run 020 ran ``make signoff``
once from a clean checkout of commit 95a88e3 with an empty ``build/`` and ended MAKE SIGNOFF
PASSED with every own check passing and ``signoff/pending`` empty. The sign-off command then ran
with ``--release`` on each level in the same build, against the records in ``runs/signoff.csv``,
which run 020's ``--record`` had left unchanged::

    signoff run signoff/pdm_tile.toml --release -j 2 --out build/signoff/pdm_tile_release
    signoff run signoff/pdm_top_eco.toml --release -j 4 --out build/signoff/pdm_top_eco_release

The tile's run started once the tile's sign-off in run 020 had passed, beside the rest of that
run; the top's once the ECO's sign-off had passed, beside the last own checks. Between 95a88e3 and
18498f1 only the records and the documents changed. No stage was rebuilt, and both layouts are
run 020's (``runs/020-final.sha256``).

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   30 min
``pdm_top-eco``         SIGNOFF PASS, 31 checks, 3 not applicable   65 min
======================  ==========================================  ==========

Excerpts of each run's output, the record check and the verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 292 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

A release run compares the figures with ``runs/signoff.csv``: 16 of 16 figures of the tile and 18
of 18 of ``pdm_top-eco`` pass. The frozen table and the ECO's goals hold again (440 cells added,
67 removed, 901 nets rerouted). Sign-off's rtl check rested 1,063 of 24,481 compare points of
the top on 20,000 random cycles in this run, against 857 in run 020's.

The project's own checks of the same layouts are run 020's, and all pass, including the proof of
the ECO's final netlist against the patched RTL. Release 1.2 is signed off on both levels by the
sign-off command and on every own check. The hand-off views of the release are run 020's ``make
views``.
