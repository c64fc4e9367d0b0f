Release 2.3: make signoff from an empty build
=============================================

Run 032 is one ``make signoff`` from a clean checkout of commit fa2d2b5 with an empty ``build/``,
beside the locked files, on a machine of 15 cores. It built both levels, ran the sign-off command
on both with ``--record`` and every check of the project's own, ``make coef-width`` among them.
Sign-off gives SIGNOFF PASS on both levels, the two goals of 2.0 are met, and every own check
passes. ``signoff/pending`` is empty. The run took 85 minutes and ended MAKE SIGNOFF PASSED.

Cause and fix
-------------

The residual average takes the correlation ``m``, which carries ``CF + 9`` fraction bits, into
``Mr`` with 16, so the specification scales it by ``asr(m, CF - 7)``. Release 2.2 took bits
``[M_WIDTH-1:2]`` of ``m``, which is ``asr(m, 2)`` at every ``COEF_WIDTH`` and right only at 11.
At 8, 9 and 10 the residual, ``PHASE[31:16]`` and the drift alarm read 8, 4 and 2 times too
small. The reference model wrote the same shift as ``casr(m, CF - 7)``, but its ``asr()`` passed a
negative amount to a SystemVerilog shift, which reads it as unsigned, so below ``COEF_WIDTH`` 9 it
gave 0 or -1. The RTL now takes ``asr(m, CF - 7)`` as a right shift at ``CF`` 7 and above and as a
left shift below, and the model's ``asr()`` shifts left for a negative amount.

The other averages that 2.2 widened (rate, tone) average quantities whose scale does not depend on
``COEF_WIDTH``, and the launch register's phase check compares 16-bit phases, so no other constant
stands for a width-dependent shift.

The bench's run ``residual_scale`` drives X of lane 0 at 32 and X of lanes 1 to 15 at 32j, at
``D`` 1, and checks that ``PHASE[31:16]`` reads 31 and ``psi`` lies within 8 of 0. ``make
coef-width`` builds the bench and the model from a copy of the package at each ``COEF_WIDTH`` from
8 to 11 and runs all 18 of the bench's runs at each, with every read and output word compared with
the model. Before the mend, on the RTL and model of 2.2 (commit e9ef5e0) with the new bench:

======================  ======================================================  ==============
``COEF_WIDTH``          first failure of ``residual_scale``                      runs failing
======================  ======================================================  ==============
8                       ``hrdata 0003fffd at address 028, model 0000fffd``       16 of 18
9                       ``hrdata 0007fffd at address 028, model 001ffffd``       13 of 18
10                      ``hrdata 000ffffd at address 028, model 001ffffd``       13 of 18
11                      passes, ``PHASE 001ffffd``                               0 of 18
======================  ======================================================  ==============

After it, in this run::

    COEF_WIDTH 8 residual_scale: pass residual_scale: COEF_WIDTH 8, PHASE 001ffffd
    COEF_WIDTH 9 residual_scale: pass residual_scale: COEF_WIDTH 9, PHASE 001ffffd
    COEF_WIDTH 10 residual_scale: pass residual_scale: COEF_WIDTH 10, PHASE 001ffffd
    coef-width: all 18 tests pass at COEF_WIDTH 8 9 10 11

``make coef-width-bad-input`` scales both the RTL and the model by a fixed 2 bits, so that they
agree, and the check of ``PHASE`` fails on it: ``PHASE 0003fffd at COEF_WIDTH 8, expected a
residual of 31 and psi within 8 of 0``.

At ``COEF_WIDTH`` 11 the mended RTL synthesizes to the netlist of run 031 byte for byte, and every
stage after it rebuilt the same files. The final DEF, netlist and GDS of both levels, listed by
``sha256sum`` in ``runs/032-final.sha256``, equal run 031's.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  rtl          7 of 7 items passed, 1741 s
            note: not a full proof: 706 of 24070 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3193 s
            note: 107329 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3283 s
            note: survivor 10 (all): rtl/pdm_carrier.sv:57: bit 5 of a constant inverted in 'rounded > LARGEST'
            note: survivor 96 (control): rtl/pdm_loops.sv:58: ... stuck at 0 as the condition of 'stage <= '0;'
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=58427 ... power_mw=126.9 ... setup_slack_ns=0.045571 hold_slack_ns=0.010417

Every figure that sign-off recorded equals run 031's, so ``runs/signoff.csv`` is unchanged. The
mutation run draws the same mutants as in 2.2, with the same survivors 10 and 96.

=====================================  =====================  ================  ================
figure                                 limit or goal          2.2 (run 031)     2.3 (run 032)
=====================================  =====================  ================  ================
top's own cells, synthesized           at most 60,000         58,427            58,427
top cells, final layout                                       78,169            78,169
power at the workload                  at most 127.4 mW       126.90 mW         126.90 mW
top setup slack at SS                  0                      +45.6 ps          +45.6 ps
top hold slack at FF, both modes       0                      +10.4 ps          +10.4 ps
tile setup at SS / hold at FF          0                      +28.1 / +13.4 ps  +28.1 / +13.4 ps
static drop, VDD / VSS                 2%                     1.12% / 1.27%     1.12% / 1.27%
static drop, least feed, VDD / VSS     2%                     1.134% / 1.278%   1.134% / 1.278%
tile-pin skew at SS / FF               25 ps                  18.0 / 18.9 ps    18.0 / 18.9 ps
mutants caught, all / control          85% / 70%              96.7% / 95%       96.7% / 95%
rtl check points on random cycles                             706 of 24,070     706 of 24,070
=====================================  =====================  ================  ================

Own checks
----------

====================  ======  ===============================================================
check                 result  figures
====================  ======  ===============================================================
equiv-final-tile      pass    409 and 3,570 compare points, certificates checked
equiv-final-top       pass    the mended RTL against the synthesized netlist (5,116 points)
                              and that against the final netlist (17,774), certificates checked
coef-width            pass    18 runs at each ``COEF_WIDTH`` from 8 to 11
residual-sweep        pass    every ``LOOP_AVG_SHIFT`` from 0 to 12 reads -0.34 to -0.63
top-spares            pass    26 clusters, farthest flop 40.6 um (bar 41 um)
top-clock             pass    tile-pin skew 18.0 / 18.9 ps, port skew 10.4 / 8.3 ps, slew 39.1 ps
flat-timing           pass    setup +28.2 ps at SS (in a tile), hold +10.4 ps at FF
views, check-views    pass    models within 4.2 ps at SS and 1.8 ps at FF of flat timing
least-feed            pass    1.134% on VDD, 1.278% on VSS, against 2%
others                pass    pins, floorplans, Vt mix, tile spares, scan shift of both levels,
                              GDS dates, four-state, mutant-proof, mutant-sweep, mutant-tone-proof
====================  ======  ===============================================================

Not checked or left open
------------------------

* The macro is synthesized, laid out and signed off at ``COEF_WIDTH`` 11 only. At 8, 9 and 10 only
  the bench and the reference model run, by simulation of the RTL.
* DRC ran the kit's deck on 116 of the top's 580 windows and 36 of the tile's 45 as sign-off
  draws them, and left 107,329 and 13,192 markers in 15 and 11 rules that stock blocks break
  too. The kit has no antenna rules and no LVS deck.
* Sign-off's rtl check rests 706 of the top's compare points and 721 of the tile's 5,150 on
  random cycles; the own proofs cover both final netlists in full.
* The placed top needs 23.0% SLVT against the flow's cap of 23% at placement, and its farthest
  flop is 40.6 um from a cluster against 41 um.
* No fix has used a spare yet.
