Top placement closed with a second repair
=========================================

Run 004 and the carry-save tracker left the placed top at -160 ps. The worst paths were no
longer only the tracker's: the estimator's correlation, the carrier fold and the delay loop's
products all missed by 120 to 140 ps. A path of the estimator showed why::

  u_loops.u_estimator.pilot_cos[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  ...  FAx1_ASAP7_75t_R, FAx1_ASAP7_75t_R, ... OAI21xp33_ASAP7_75t_L ...
  u_loops.u_estimator.product_x_re[17]$_DFF_P_/D  877.6 required  1015.2 arrival  -137.6

The product was still built of RVT full adders and xp33 gates although repair may use LVT and
SLVT. The flow's repair had stopped at its pass limit with 1,173 endpoints failing
(``RSZ-0062``). The same repair without the limit, on the same database, reached -1.2 ps in
20 seconds with 22.5% SLVT and 41.6% RVT.

We made it a step of the flow, ``flow/pdm_top/repair_setup.tcl``, after the flow's own repair
and before the Vt recovery, and let the recovery skip a batch that costs slack instead of
stopping there. ``make place-top`` then gave:

====================  ==========  ==========  ==========
figure                run 004     carry-save  this run
====================  ==========  ==========  ==========
worst setup slack     -291.4 ps   -160.2 ps   +2.3 ps
TNS                   -93,221 ps  -73,814 ps  0
hold (ideal clocks)   +21.0 ps    +18.0 ps    +18.7 ps
SLVT / LVT / RVT      13.5/25.3/  11.3/29.7/  22.9/39.3/
                      61.3%       59.0%       37.8%
placed cells          83,272      82,052      82,159
====================  ==========  ==========  ==========

The second repair reached +42.4 ps with 29.7% SLVT. The recovery moved 5,600 cells to LVT and
undid five batches, and stopped at 22.9% with +2.3 ps. The top's synthesis gives 70,300 cells
on the tile's routed views, and the outline is 572.0 x 96.7 um (5.9:1) at 52.7% counted the
plan's way and 78.6% with the tiles as solid macros.

Open: the clocks are still ideal, the top's scan chains are not stitched, and the top has no
clock tree, routing or GDS. The SLVT share has 2 points left for the tree and hold repair.
