Release 1.0
===========

Release 1.0 is commit 8724da8 with the databases that run 012 built. Run 012 ran ``make signoff``
once from a clean checkout with an empty ``build/``, at commit eaa044a. The clone was then moved
to 8724da8 and the sign-off command ran with ``--release`` on each level in the same build::

    signoff run signoff/pdm_tile.toml --release -j 2 --out build/signoff/pdm_tile_release2
    signoff run signoff/pdm_top.toml --release -j 6 --out build/signoff/pdm_top_release

Between eaa044a and 8724da8 only documents, the specification's review, the own checks' scripts
(the top's floorplan bars, the tone sweep), a second sign-off configuration for the least supply
feed, a comment of the top's sign-off configuration, the sign-off record and the pending list
changed. No stage of either level was rebuilt, and both layouts are run 012's.

======================  ==========================================  ==========================================
level                   verdict                                     notes
======================  ==========================================  ==========================================
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   record: 16 of 16 figures within 2%    
``pdm_top``             SIGNOFF PASS, 30 checks, 4 not applicable   record: 18 of 18 figures within 2%
======================  ==========================================  ==========================================

A release run counts no extra bench and compares the figures with ``runs/signoff.csv``, which
run 012 wrote. Every figure of the release runs equals run 012's (``runs/012-make-signoff.rst``):
top setup +14.2 ps at SS, hold +10.8 ps at FF, 127.4 mW, drop 1.05% on VDD and 1.16% on VSS; tile
setup +19.3 ps and hold +13.4 ps. The top's mutation run again leaves mutants 11 and 96 alive,
within both bars.

The sign-off command passes both levels of the release, but the macro is not signed off: the
project's own clock report reads 25.6 ps of spread at the tile clock pins at SS against its bar of
25 ps, which ``signoff/pending`` lists as ``clock-top``. The hand-off views of the release come from
run 012's ``make views``.
