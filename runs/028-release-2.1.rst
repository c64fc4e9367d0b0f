Release 2.1
===========

Release 2.1 is the commit that records this run, with the databases that run 027 built. Run 027
ran ``make signoff`` once from a clean checkout of commit a8ace4d with an empty ``build/`` and
ended MAKE SIGNOFF PASSED, with every own check passing and ``signoff/pending`` empty. The
sign-off command then ran with ``--release`` on each level, in run 027's checkout beside the
locked files and on its build, against the records that run 027's ``--record`` had written to
``runs/signoff.csv``, which commit 2b0543a holds unchanged::

    signoff run signoff/pdm_tile.toml --release -j 3 --out /var/cache/r028-tile
    signoff run signoff/pdm_top.toml --release -j 4 --out /var/cache/r028-top

Both ran side by side. No stage was rebuilt, and both layouts are run 027's
(``runs/027-final.sha256``).

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   21 min
``pdm_top``             SIGNOFF PASS, 30 checks, 4 not applicable   54 min
======================  ==========================================  ==========

Excerpts of each run's output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3211 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.1 is signed off on both levels by the sign-off command and meets both goals of 2.0
(58,751 synthesized cells, 125.62 mW). Sign-off's rtl check rested 659 of the top's 23,977
compare points on random cycles, as in run 027. Its mutation run lists mutants 11 and 96 as
survivors, which the project's own proofs show cannot act in operation.

Both runs compared the project with the locked files (lock, 2 of 2), and every recorded figure
holds. Sign-off's run of the tile on run 026's tile, which run 027 rebuilt byte for byte, had
given the same verdict. The project's own checks of these layouts are run 027's, and CI passed 13
of 13 steps at commit 396f968. The hand-off views of the release are run 027's ``make views``.
