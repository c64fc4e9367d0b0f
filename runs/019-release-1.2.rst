Release 1.2
===========

Release 1.2 is commit ec2006d with the databases that run 018 built. Run 018 ran ``make signoff``
once from a clean checkout of commit a8c354c with an empty ``build/`` and ended MAKE SIGNOFF
PASSED, with the ECO's proof against the patched RTL open and listed. The sign-off command then ran
with ``--release`` on each level in the same build, with run 018's records in
``runs/signoff.csv``::

    signoff run signoff/pdm_tile.toml --release -j 2 --out build/signoff/pdm_tile_release
    signoff run signoff/pdm_top_eco.toml --release -j 4 --out build/signoff/pdm_top_eco_release

The tile's run started once the tile's sign-off in run 018 had passed, beside the rest of that
run; the top's once the ECO's sign-off had passed, beside the own checks. Between a8c354c and
ec2006d only the records, the documents, the wording and figure of the pending row and the make
rule of ``eco-equiv-rtl`` changed. No stage was rebuilt, and both layouts are run 018's.

======================  ==========================================  ==========
level                   verdict                                     time
======================  ==========================================  ==========
``pdm_tile``            SIGNOFF PASS, 28 checks, 6 not applicable   40 min
``pdm_top-eco``         SIGNOFF PASS, 31 checks, 3 not applicable   87 min
======================  ==========================================  ==========

Excerpts of each run's output, the record check and the verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 334 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdm_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

A release run compares the figures with ``runs/signoff.csv``: 16 of 16 figures of the tile and 18
of 18 of ``pdm_top-eco`` pass. The frozen table and the ECO's goals hold again (440 cells added,
67 removed, 901 nets rerouted).

The project's own checks of the same layouts are run 018's. All pass but ``eco-equiv-rtl``, the
equivalence tool's proof of the ECO's final netlist against the patched RTL, which is
inconclusive and stays in ``signoff/pending``. Release 1.2 is therefore recorded, and signed off
by the sign-off command on both levels, but not signed off on that own check. The hand-off views
of the release are run 018's ``make views``.
