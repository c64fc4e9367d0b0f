Release 2.1: make signoff from an empty build
=============================================

Run 027 is one ``make signoff`` from a clean checkout of commit a8ace4d with an empty ``build/``,
beside the locked files, on a machine of 15 cores. It built the tile with its spare cells, the
tile without them for the top's synthesis, and the top with its spares, ran the sign-off command
on both levels with ``--record`` and every check of the project's own. Sign-off gives SIGNOFF PASS
on both levels, the two goals of 2.0 are met, and every own check passes, the proof of mutant 96
among them. ``signoff/pending`` is empty. The run took 80 minutes and ended MAKE SIGNOFF
PASSED.

The top's synthesized netlist equals release 2.0's byte for byte. The final DEF, netlist and GDS
of both levels are listed in ``runs/027-final.sha256``. The flow's build of the same commit in a
work folder, stage by stage, gave all six files byte for byte, and so did run 026 for the tile.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  electrical   13 of 13 items passed, 686 s
    PASS  power        4 of 4 items passed, 899 s
    PASS  rtl          7 of 7 items passed, 1348 s
            note: not a full proof: 659 of 23977 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3212 s
            note: 108236 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3270 s
            note: survivor 11 (all): rtl/pdm_carrier.sv:59: bit 5 of a constant inverted in 'rounded > LARGEST'
            note: survivor 96 (control): rtl/pdm_loops.sv:60: ... stuck at 0 as the condition of 'stage <= '0;'
    PASS  goals        5 of 5 items passed, 0 s
            goals synth_cells pass 58751 (at most 60000)
            goals power_mw pass 125.62 (at most 127.4)

Mutant 29 is no longer among the survivors. Mutants 11 and 96 are, and the project's own proofs
(``make mutant-tone-proof``, ``make mutant-proof``) show that neither can act in operation.

=====================================  =====================  ================  ================
figure                                 limit or goal          2.0 (run 023)     2.1 (run 027)
=====================================  =====================  ================  ================
top's own cells, synthesized           at most 60,000         58,751            58,751
top cells, final layout                                       78,571            75,038
top cell area, final layout                                   9,961.5 um2       9,782.6 um2
tile cells / cell area, final layout                          15,305 /          15,406 /
                                                              2,130.1 um2       2,147.3 um2
power at the workload                  at most 127.4 mW       127.24 mW         125.62 mW
tile power at the workload                                    9.38 mW           9.33 mW
top setup slack at SS                  0                      +41.5 ps          +44.7 ps
top hold slack at FF, both modes       0                      +10.3 ps          +11.3 ps
tile setup at SS / hold at FF          0                      +19.3 / +13.4 ps  +28.1 / +13.4 ps
SLVT / RVT of the final top            at most 25% / 35%      20.8% / 44.2%     20.8% / 46.0%
SLVT / RVT of the final tile           at most 25% / 35%      0.0% / 61.3%      0.0% / 60.7%
static drop, VDD / VSS                 2%                     1.22% / 1.20%     1.17% / 1.17%
static drop of the tile                1%                     0.31%             0.30%
tile-pin skew at SS / FF               25 ps                  8.3 / 9.0 ps      9.9 / 15.3 ps
port-register skew at SS               47 ps                  8.4 ps            6.8 ps
worst register clock slew at SS        60 ps                  40.3 ps           33.4 ps
mutants caught, all / control          85% / 70%              93.3% / 95%       96.7% / 95%
rtl check points on random cycles                             542 of 23,977     659 of 23,977
=====================================  =====================  ================  ================

The top is smaller than 2.0's although it carries 475 spare cells: its netlist is the same, and
the tree and the repairs after it added about 3,900 fewer cells than in 2.0. Of the power, the
tiles and SRAMs draw 90.9 mW, leakage is 0.18 mW and the clock network 3.67 mW at TT.

With the least feed that the specification allows (``signoff/pdm_top_sparse_feed.toml``,
``--only ir``), sign-off reads 1.64% on VDD and 1.70% on VSS, against 2%. That run read the same
final DEF in the work folder's build, which equals run 027's byte for byte.

Own checks
----------

====================  ======  ===============================================================
check                 result  figures
====================  ======  ===============================================================
tile-pins             pass    the tile's DEF and LEF give the integration notes' tables
top-pins              pass    the top's signal and supply tables as published
tile-spares           pass    8 clusters, 152 cells, farthest flop 24.6 um (bar 30 um)
top-spares            pass    25 clusters (west 3, south 6, centre 13, north 3), 475 cells,
                              farthest flop 40.5 um (bar 41 um), 63.6 um inside the keep-outs
                              (bar 70 um)
tile-floorplan        pass    die fixed, 58.0% synthesized, 60.0% placed with spares
top-floorplan         pass    50.4% blended, 76.0% solid tiles, 39.0% own cells over free area
tile-vt, top-vt       pass    0.0% / 60.7% and 20.8% / 46.0% SLVT / RVT
tile-, top-scan-shift pass    5 tile chains of 315 to 317 flops; chains 40 to 46 of 867 to 873
                              and 47 of 217; 16 spare flops of the tile on no chain
equiv-final-tile      pass    409 and 3,570 compare points, certificates checked
equiv-final-top       pass    5,113 and 17,709 compare points, certificates checked
gds-dates             pass    both levels' GDS with the fixed dates
four-state            pass    no control output unknown after reset, final netlists
top-clock             pass    tile-pin skew 9.9 / 15.3 ps, port skew 6.8 / 7.3 ps, slew 33.4 ps
flat-timing           pass    setup +28.2 ps at SS, hold +11.3 ps at FF (+13.4 ps in a tile)
views, check-views    pass    models within 10.4 ps at SS and 5.2 ps at FF of flat timing
mutant-proof          pass    1,055 s beside the levels
mutant-sweep, -tone   pass
====================  ======  ===============================================================

Not checked or left open
------------------------

* DRC ran the kit's deck on 116 of the top's 580 windows and 36 of the tile's 45 as sign-off
  draws them. The kit has no antenna rules and no LVS deck.
* Sign-off's rtl check rests 659 of the top's compare points and 721 of the tile's 5,150 on
  random cycles; the own proofs cover both final netlists in full.
* No fix has used a spare yet, so the rules for joining a spare flop to a clock and a chain are
  written and not exercised.
