Release 2.2: make signoff from an empty build
=============================================

Run 031 is one ``make signoff`` from a clean checkout of commit a030fd1 with an empty ``build/``,
beside the locked files, on a machine of 15 cores. Its sources and flow are run 030's, with the
least feed of commit 12a3442. It built both levels, ran the sign-off command on both with
``--record`` and every check of the project's own. Sign-off gives SIGNOFF PASS on both levels, the
two goals of 2.0 are met, and every own check passes. ``signoff/pending`` is empty. The run took
103 minutes and ended MAKE SIGNOFF PASSED.

The final DEF, netlist and GDS of both levels are listed in ``runs/031-final.sha256``. The top's
equal run 030's byte for byte, and the tile's equal run 027's.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run, with the goals' items from its report::

    PASS  electrical   13 of 13 items passed, 927 s
    PASS  power        4 of 4 items passed, 1570 s
    PASS  rtl          7 of 7 items passed, 2062 s
            note: not a full proof: 706 of 24070 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3900 s
            note: 107329 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3937 s
            note: survivor 10 (all): rtl/pdm_carrier.sv:57: bit 5 of a constant inverted in 'rounded > LARGEST'
            note: survivor 96 (control): rtl/pdm_loops.sv:58: ... stuck at 0 as the condition of 'stage <= '0;'
    PASS  goals        5 of 5 items passed, 0 s
            synth_cells: 58427 (at most 60000)
            power_mw: 126.9 (at most 127.4)

The least feed, in the step ``least-feed``::

    pass drop/VDD: 1.134 % (at most 2), 7.94 mV at hold33137 (331.641, 38.34)
    pass drop/VSS: 1.278 % (at most 2), 8.95 mV at clkbuf_7_9__f_clk (302.13, 20.25)

Mutants 10 and 96 survive, as in 2.1 under the numbers 11 and 96, and the project's own proofs
(``make mutant-tone-proof``, ``make mutant-proof``) show that neither can act in operation.

=====================================  =====================  ================  ================
figure                                 limit or goal          2.1 (run 027)     2.2 (run 031)
=====================================  =====================  ================  ================
top's own cells, synthesized           at most 60,000         58,751            58,427
top cells, final layout                                       75,038            78,169
top cell area, final layout                                   9,782.6 um2       9,930.3 um2
power at the workload                  at most 127.4 mW       125.62 mW         126.90 mW
top setup slack at SS                  0                      +44.7 ps          +45.6 ps
top hold slack at FF, both modes       0                      +11.3 ps          +10.4 ps
tile setup at SS / hold at FF          0                      +28.1 / +13.4 ps  +28.1 / +13.4 ps
SLVT / RVT of the final top            at most 25% / 35%      20.8% / 46.0%     21.0% / 43.7%
static drop, VDD / VSS                 2%                     1.17% / 1.17%     1.12% / 1.27%
static drop, least feed, VDD / VSS     2%                     1.64% / 1.70%     1.13% / 1.28%
static drop of the tile                1%                     0.30%             0.30%
tile-pin skew at SS / FF               25 ps                  9.9 / 15.3 ps     18.0 / 18.9 ps
port-register skew at SS               47 ps                  6.8 ps            10.4 ps
worst register clock slew at SS        60 ps                  33.4 ps           39.1 ps
mutants caught, all / control          85% / 70%              96.7% / 95%       96.7% / 95%
rtl check points on random cycles                             659 of 23,977     706 of 24,070
=====================================  =====================  ================  ================

The least feed of 2.1 is every second group of each row and that of 2.2 adds every group over the
centre block, so the two least-feed figures are of different feeds.

Own checks
----------

====================  ======  ===============================================================
check                 result  figures
====================  ======  ===============================================================
tile-pins, top-pins   pass    both levels' pin tables and the tile's LEF as published
tile-spares           pass    8 clusters, 152 cells, as in 2.1
top-spares            pass    26 clusters (west 3, south 7, centre 13, north 3), 494 cells,
                              farthest flop 40.6 um (bar 41 um), 63.3 um inside the keep-outs
                              (bar 70 um)
tile-floorplan        pass    as in 2.1
top-floorplan         pass    50.4% blended, 76.0% solid tiles, 39.0% own cells over free area
tile-vt, top-vt       pass    0.0% / 60.7% and 21.0% / 43.7% SLVT / RVT
scan-shift, both      pass    5 tile chains; 48 top chains, 941 cycles at 200 MHz
equiv-final-tile      pass    409 and 3,570 compare points, certificates checked
equiv-final-top       pass    5,116 and 17,774 compare points, certificates checked
gds-dates             pass    both levels' GDS with the fixed dates
four-state            pass    no control output unknown after reset, final netlists
top-clock             pass    tile-pin skew 18.0 / 18.9 ps, port skew 10.4 / 8.3 ps, slew 39.1 ps
flat-timing           pass    setup +28.2 ps at SS (in a tile), hold +10.4 ps at FF
views, check-views    pass    models within 4.2 ps at SS and 1.8 ps at FF of flat timing
least-feed            pass    1.134% on VDD, 1.278% on VSS, against 2%
mutant-proof          pass    beside the levels
mutant-sweep, -tone   pass
residual-sweep        pass    every ``LOOP_AVG_SHIFT`` from 0 to 12 reads -0.34 to -0.63
====================  ======  ===============================================================

Not checked or left open
------------------------

* No run with ``--release`` was made for 2.2.
* DRC ran the kit's deck on 116 of the top's 580 windows and 36 of the tile's 45 as sign-off
  draws them, and left 107,329 markers in 15 rules that stock blocks break too. The kit has no
  antenna rules and no LVS deck.
* Sign-off's rtl check rests 706 of the top's compare points and 721 of the tile's 5,150 on
  random cycles; the own proofs cover both final netlists in full.
* The placed top needs 23.0% SLVT against the flow's cap of 23% at placement, and its farthest
  flop is 40.6 um from a cluster against 41 um.
* No fix has used a spare yet.
