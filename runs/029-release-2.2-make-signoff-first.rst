Release 2.2: first make signoff and the spare trials
====================================================

Run 029 is one ``make signoff`` from a clean checkout of commit 104278b with an empty ``build/``,
beside the locked files, on a machine of 15 cores. It built the mended RTL through both levels,
ran the sign-off command on both with ``--record`` and every check of the project's own, the new
``least-feed`` and ``residual-sweep`` steps among them. It took 93 minutes and ended MAKE SIGNOFF
FAILED on two own checks.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's final DEF, netlist and GDS equal run 027's byte for byte, since no tile source changed.
The top synthesized to 58,427 cells (2.1: 58,751), with setup +43.7 ps at SS, hold +12.1 ps at FF
and 127.38 mW at the workload against the goal of 127.4 mW.

The two misses
--------------

``top-spares`` failed on the reach and the count::

    FAIL reach: 3646 flops, farthest 51.1 um from a cluster (u_status.copy_tone_im[1]$_DFFE_PP_), 4 beyond 41 um
    FAIL plan/south: 7 whole clusters in the region, 6 planned
    FAIL plan/clusters: 26 clusters, 25 planned

Placement puts eight flops of the status snapshot's TONE copy into the north strip over T2. At
global placement, where the flow places the clusters, they still lay over T2, outside every
region, and the reach loop skipped them, so no cluster served them. The south margin also needed a
cluster of its own at x = 173 um, which the plan of 2.1 did not count.

``least-feed``, the new step, failed on ``VSS``::

    pass drop/VDD: 1.8784 % (at most 2), 13.1 mV at clkbuf_10_5__f_clk (302.4, 21.06)
    fail drop/VSS: 2.015 % (at most 2), 14.1 mV at _074894_ (331.722, 25.65)

Release 2.1 had read 1.64% and 1.70% there (run 027). Run 029 is the case that the step was added
for: a new layout took the least feed over 2%, and only the step saw it.

Every other own check passed.

Spare trials
------------

The trials ran in the work folder on the same RTL, from placement on.

=====  ================================================  ==========================================
trial  change                                            result
=====  ================================================  ==========================================
a      flops over a macro count at the nearest point     a fourth north cluster at x = 124 um; SLVT
       of a region for the reach                         23.7% at placement, over the cap of 23%
b      as a, and the north strip's west cluster at the   no such flop lies in the strip at global
       status flops                                      placement, so the cluster finds no anchor
c      as b, with the same nearest point for anchors     26 clusters, but detailed routing left 3
                                                         violations in the channel between T0 and T1
d      as a, and the strip's west cluster over T2's      26 clusters, farthest flop 40.6 um, SLVT
       output ports (slice 3 of 8 of ``out_data``)       23.0% at placement, no routing violation,
                                                         setup +38.9 ps, hold +10.8 ps
=====  ================================================  ==========================================

Trial a confirms what run 025 found for clusters over the output ports: the 2.2 um strip has no
room for a fourth. Trial d went into commit 564aa0d, and the spare check's plan is now 26 clusters
with seven in the south.

The bad input of the least-feed step, every fourth group of each row, ran on trial d's layout
and failed on the drop, as it must::

    fail drop/VDD: 3.8704 % (at most 2), 27.1 mV at hold36402 (276.075, 32.4)
    fail drop/VSS: 4.1551 % (at most 2), 29.1 mV at _072038_ (276.156, 26.19)
