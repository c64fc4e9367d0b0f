Release 2.3
===========

Release 2.3 is the commit that records this run, with the databases that run 032 built. Run 032
ran ``make signoff`` once from a clean checkout of commit fa2d2b5 with an empty ``build/`` and
ended MAKE SIGNOFF PASSED, with every own check passing and ``signoff/pending`` empty. The
sign-off command then ran with ``--release`` on each level, in run 032's checkout beside the
locked files and on its build, against the records in ``runs/signoff.csv``, which run 032's
``--record`` left unchanged::

    signoff run signoff/pdm_tile.toml --release -j 3 --out /var/cache/r033-tile
    signoff run signoff/pdm_top.toml --release -j 8 --out /var/cache/r033-top

The tile's run began beside CI and the top's once CI had ended, and the two then ran side by
side. No stage was rebuilt, and both layouts are run 032's, which are run 031's
(``runs/032-final.sha256``).

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   19 min
``pdm_top``             SIGNOFF PASS, 30 checks, 4 not applicable   29 min
======================  ==========================================  ==========

Excerpts of each run's output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.3 is signed off on both levels by the sign-off command and meets both goals of 2.0
(58,427 synthesized cells, 126.90 mW). Sign-off's rtl check rests 706 of the top's 24,070 compare
points on random cycles, as in run 032, and the mutation run lists mutants 10 and 96 as survivors,
which the project's own proofs show cannot act in operation.

Both runs compared the project with the locked files (lock, 2 of 2), and every recorded figure
holds. The project's own checks of these layouts are run 032's, and CI passed 15 of 15 steps at
commit fa2d2b5. The hand-off views of the release are run 032's ``make views``.
