Release 1.1
===========

Release 1.1 is commit 637abe9 with the databases that run 015 built. Run 015 ran ``make signoff``
once from a clean checkout with an empty ``build/``, at commit f7bebd9, and ended MAKE SIGNOFF
PASSED. The clone was then moved to 637abe9 and the sign-off command ran with ``--release`` on
each level in the same build, both at once::

    signoff run signoff/pdm_tile.toml --release -j 2 --out build/signoff/pdm_tile_release
    signoff run signoff/pdm_top.toml --release -j 6 --out build/signoff/pdm_top_release

Between f7bebd9 and 637abe9 only the sign-off record (``runs/signoff.csv``), the run records and
the pending list, now empty, changed. No stage of either level was rebuilt, and both layouts are
run 015's.

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   37 min
``pdm_top``             SIGNOFF PASS, 30 checks, 4 not applicable   52 min
======================  ==========================================  ==========

Excerpts of each run's output, the record check and the verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run counts no extra bench and compares the figures with ``runs/signoff.csv``, which
run 015 wrote: 16 of 16 figures of the tile and 18 of 18 of the top pass the record check. Every
figure of the release runs equals run 015's (``runs/015-make-signoff.rst``): top setup +14.1 ps
at SS, hold +10.8 ps at FF, 127.4 mW; tile setup +19.3 ps and hold +13.4 ps. The top's mutation
run again leaves mutants 11 and 96 alive, within both bars, and DRC again ran on 116 of the 580
windows.

The project's own checks of the same layout are run 015's, all passed, and ``signoff/pending`` is
empty, so release 1.1 is signed off. The hand-off views of the release come from run 015's
``make views``.
