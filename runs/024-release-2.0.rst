Release 2.0
===========

Release 2.0 is the commit that records this run, with the databases that run 023 built. Run 023
ran ``make signoff`` once from a clean checkout of commit 989c265 with an empty ``build/`` and
ended MAKE SIGNOFF PASSED, with every own check passing but the proof for mutant 96, which
``signoff/pending`` lists beside mutant 29. The sign-off command then ran with ``--release`` on
each level on run 023's build, from a checkout of commit 63da3e7 beside the locked files, against
the records that run 023's ``--record`` had written to ``runs/signoff.csv``::

    signoff run signoff/pdm_tile.toml --release -j 4 --out /var/cache/r024-tile
    signoff run signoff/pdm_top.toml --release -j 4 --out /var/cache/r024-top

Between 989c265 and 63da3e7 only the records, the documents, the pending list and an analysis
script changed. No stage was rebuilt, and both layouts are run 023's (``runs/023-final.sha256``).

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   19 min
``pdm_top``             SIGNOFF PASS, 30 checks, 4 not applicable   59 min
======================  ==========================================  ==========

Excerpts of each run's output::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3538 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the project with the locked files (lock, 3 of 3), which run 023's checkout,
outside the folder that holds them, could not. Every recorded figure holds. Sign-off's rtl check
rested 670 of 23,977 compare points of the top on 20,000 random cycles in this run, against 542
in run 023's, and the project's own proofs cover the final netlists of both levels in full.

The project's own checks of the same layouts are run 023's. Release 2.0 is signed off on both
levels by the sign-off command and meets both of its goals. Of the own checks, the proof that
mutant 96 cannot act is open, and mutant 29 can act where no bench run reaches, both listed in
``signoff/pending``. CI passed 12 of 12 steps at commit f550f4d. The hand-off views of the release
are run 023's ``make views``.
