Top level from RTL to placement
===============================

We ran ``make place-top`` on the RTL at ``COEF_WIDTH`` 11, with the tile as a hard macro
described by the LEF and slow-corner Liberty of the placed tile from run 002. Timing is read at
the slow corner with the functional SDC, 5% early and late derates, 10% on the SRAMs and 28 ps
of setup uncertainty. The clocks are still ideal and the top's flops are not yet scan flops.

Floorplan
---------

``flow/pdm_top/outline.py`` sizes the die from the synthesized areas: 9,915 um2 of the top's
cells, eight tiles of 1,979 um2 and 2,247 um2 of SRAMs over a core held to 52%. That gives a
die of 530.2 x 104.8 um with a centre block of 173.7 um. The utilization at the floorplan was
51.9% counted the plan's way, and 77.8% with each tile counted as a solid macro.

Early runs
----------

The first placement missed by 542 ps. The loop logic had spread into the south margin and the
west region, so paths of the tracker crossed half the centre block. A placement density of 0.74
and partial blockages over the north strip and the south margin during global placement
brought it to -94 ps. The repair step after detailed placement, a wider halo around the SRAMs
and a 10 um south margin took it to about -30 ps, and the RTL changes of the same hour to the
figures below.

Result
------

==============================  ==================
figure                          placed
==============================  ==================
top cells (synthesis / placed)  71,779 / 79,718
worst setup slack               +19.5 ps, TNS 0
worst hold slack (ideal)        +8.0 ps
SLVT / LVT / RVT                24.1 / 37.8 / 38.1%
global route estimate           no edge over capacity after rip-up, worst gcell 102%
==============================  ==================

The worst path runs inside the tracker, from ``u_loops.u_tracker.digits_a_re[1]`` to
``ax_im[29]``, about 30 logic levels of the Booth-recoded product, at +19.5 ps. The estimator's
correlation follows at +20 ps. The broadcast from the launch register through four tiles to T7
keeps 72 ps, the outputs 232 ps and the inputs 421 ps. There is no slew, capacitance or fanout
violation.

What is open
------------

* The top's own logic is 71,779 cells against the size check's ceiling of 38,100, most of it the
  tracker's parallel multipliers.
* The top's flops are not swapped for scan flops nor stitched, and shift mode is not timed.
* A setup-only false path from the ``scan_in`` ports to the tiles' ``scan_in`` pins stands in
  the functional SDC. It rests on ``scan_en`` being 0 in that mode, which the tile view cannot
  show, and needs its own proof before the first full pass.
* The clock tree, routing, extraction and IR drop have not run.
