Release 2.2: second make signoff and the least feed
===================================================

Run 030 is one ``make signoff`` from a clean checkout of commit 564aa0d with an empty ``build/``,
beside the locked files, on a machine of 15 cores. It carries the spare placement of run 029's
trial d. It took 99 minutes and ended MAKE SIGNOFF FAILED on one own check, ``least-feed``.
Every other step passed, the top's spare check among them::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS reach: 3642 flops, farthest 40.6 um from a cluster (u_loops.u_tracker.gain[0]$_DFF_P_), 0 beyond 41 um
    PASS plan/clusters: 26 clusters, 26 planned

The final DEF and GDS of the top equal those of trial d in the work folder byte for byte, and the
tile's equal run 027's.

The least feed
--------------

With the least feed of that commit, every second group of each row with the westmost included,
the step read::

    pass drop/VDD: 1.827 % (at most 2), 12.8 mV at clkbuf_7_9__f_clk (302.13, 19.98)
    fail drop/VSS: 2.0353 % (at most 2), 14.2 mV at _076462_ (331.749, 25.11)

Both rails peak in the south margin under the centre block, which with its SRAMs draws the most
current per area. We read the other phases of every second group, and a feed with every group over
the centre block, with sign-off's drop check on the same layout in the work folder:

=====================================================  =========  =========
least feed                                             ``VDD``    ``VSS``
=====================================================  =========  =========
every second group, westmost included (run 030)        1.827%     2.035%
south row's other phase, north row as before           1.638%     1.959%
both rows' other phase                                 1.706%     1.960%
every group from x = 178 to 376 um, every second       1.134%     1.278%
group outside, westmost included
=====================================================  =========  =========

No phase of every second group leaves margin on ``VSS``, so the least feed now keeps every group
over the centre block and its edges (commit 12a3442). The bad input of the step, every fourth group
of each row of the full feed, read 3.870% and 4.155% on the same layout and failed, as it must.

Figures
-------

=====================================  =====================  ================
figure                                 limit or goal          run 030
=====================================  =====================  ================
top's own cells, synthesized           at most 60,000         58,427
top cells / cell area, final layout                           78,169 / 9,930.3 um2
power at the workload                  at most 127.4 mW       126.90 mW
top setup slack at SS                  0                      +45.6 ps
top hold slack at FF, both modes       0                      +10.4 ps
SLVT / RVT of the final top            at most 25% / 35%      21.0% / 43.7%
static drop, VDD / VSS, every group    2%                     1.12% / 1.27%
tile-pin skew at SS / FF               25 ps                  18.0 / 18.9 ps
port-register skew at SS               47 ps                  10.4 ps
worst register clock slew at SS        60 ps                  39.1 ps
mutants caught, all / control          85% / 70%              96.7% / 95%
rtl check points on random cycles                             706 of 24,070
=====================================  =====================  ================

Run 029's layout drew 127.38 mW, 0.02 mW inside the goal, with 79,555 cells. Run 030's draws
0.48 mW less in the top's own cells, with 1,386 fewer cells after the tree and the repairs.
