Release 2.0: make signoff from an empty build
=============================================

Run 023 is one ``make signoff`` from a clean checkout of commit 989c265 with an empty ``build/``,
on a machine of 15 cores. It built the tile, which matched run 015's final DEF and netlist, and
the 2.0 top from ``rtl/``, ran the sign-off command on both levels with ``--record`` and every
check of the project's own. Sign-off gives SIGNOFF PASS on both levels. Every own check passes
but the proof for mutant 96, which ``signoff/pending`` lists. The sign-off of ``pdm_top`` ran
with both goals of 2.0 and met them.

Between run 022's layout and this commit two things changed: the ECO stage buffers ``rst_n``,
which sign-off's electrical check had found meeting its two synchronizers with no buffer
(run 022's own sign-off run, otherwise passing but for power, which needed the tile's report),
and the check of the pin tables was added. The final DEF, netlist and GDS of both levels are
listed in ``runs/023-final.sha256``. A rebuild in another build folder from the same sources
gave all six files byte for byte, the GDS included, now that its dates are fixed.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout lay outside the folder that holds the locked files, so the lock check had
nothing to compare. The release run compares it (run 024). Excerpts of the top's run::

    PASS  power        4 of 4 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1596 s
    PASS  rtl          7 of 7 items passed, 1679 s
            note: not a full proof: 542 of 23977 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 3271 s
            note: survivor 11 (all): rtl/pdm_carrier.sv:59: bit 5 of a constant inverted in 'rounded > LARGEST'
            note: survivor 29 (all): rtl/pdm_jones_tracker.sv:288: ... stuck at 0 in 'low[WIDTH-1:0] & low[2*WIDTH-1:WIDTH]'
            note: survivor 96 (control): rtl/pdm_loops.sv:60: ... stuck at 0 as the condition of 'stage <= '0;'
    PASS  goals        5 of 5 items passed, 0 s
    figures: synth_cells=58751 cell_area_um2=9961.5 wire_length_um=5.009e+05 power_mw=127.24
             setup_slack_ns=0.041527 hold_slack_ns=0.010287 throughput_gsps=17.003

=====================================  =====================  ===============  ===============
figure                                 limit or goal          1.2 (run 020)    2.0 (run 023)
=====================================  =====================  ===============  ===============
top's own cells, synthesized           at most 60,000         70,658           58,751
top cells, final layout                                       92,440           78,571
top cell area, final layout                                   11,353.7 um2     9,961.5 um2
registers of the top                                          6,490            6,322
power at the workload                  at most 127.4 mW       127.47 mW        127.24 mW
top setup slack at SS                  0                      +14.1 ps         +41.5 ps
top hold slack at FF, both modes       0                      +10.7 ps         +10.3 ps
SLVT / RVT of the final top            at most 25% / 35%      20.7% / 44.3%    20.8% / 44.2%
static drop, VDD / VSS                 2%                     1.05% / 1.16%    1.22% / 1.20%
tile-pin skew at SS / FF               25 ps                  13.9 / 12.0 ps   8.3 / 9.0 ps
port-register skew at SS               47 ps                  15.2 ps          8.4 ps
worst register clock slew at SS        60 ps                  46.8 ps          40.3 ps
utilization, every cell and the SRAMs                         52.7% floorplan  50.1% floorplan
mutants caught, all / control          85% / 70%              96.7% / 95%      93.3% / 95%
rtl check points on random cycles                             857 of 24,481    542 of 23,977
=====================================  =====================  ===============  ===============

With the least feed that the specification allows, every second group of each row
(``signoff/pdm_top_sparse_feed.toml``, ``--only ir`` on this run's build, after it), sign-off reads
1.74% on VDD and 1.89% on VSS, against 2% (1.69% and 1.75% for release 1.1, run 015).

Of the power, the tiles and SRAMs draw 91.36 mW as in 1.2, leakage is 0.19 mW and the clock
network 3.75 mW at TT. The top's own logic draws about 0.2 mW less than in 1.2.

Own checks
----------

The scan shift passed all 48 chains of the final top: chains 40 to 46 hold 867 to 873 flops and
chain 47 the 217 of ``hclk``. Flat timing of the macro passes at SS and FF in both modes, with
hold at FF +10.3 ps overall and +13.4 ps inside a tile. The views agree with flat timing within
6.8 ps at SS and 3.6 ps at FF at every port. Both final-netlist proofs end EQUIVALENT with a
checked certificate: the tile's RTL against its synthesized netlist (409 compare points) and
that netlist against its final netlist (3,570), and the top's (5,113 and 17,709). The pin tables
of the final DEF equal the integration notes'.

Left open
---------

* Mutant 96, the reset of the update pipeline stuck at 0, survives the bench as in 1.2. The
  1.2 proof fails its first step on the 2.0 RTL. With the array's operand and digit registers
  kept whole in the miter, 20 steps from any state through a 22-edge reset hold, but induction
  did not close in 50 minutes, and a search to 25 steps names a fanin check that the rotation
  rows fail while the cycle of the averages masks them. Listed in ``signoff/pending``.
* Mutant 29 can act. A bit-exact model of the pair trees (``tests/analysis/mutant_29.py``) shows
  ``vy_re`` off by 2^18 in 265 of 200,000 random operand sets, only where ``a * cy`` reaches
  about 4.4e8. No run of the locked bench drives averages that large. Listed in
  ``signoff/pending``, with the run that would catch it.
* Mutant 11 is 1.2's survivor of the tone amplitude, and ``make mutant-tone-proof`` still proves
  it unable to act on the 2.0 RTL.
* DRC ran on 116 of the die's 580 windows and left 107,065 markers in the 15 rules that stock
  blocks break too, which sign-off does not judge.
