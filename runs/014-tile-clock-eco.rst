Tile clock pins evened out in the ECO
=====================================

Run 012's clock report read 25.6 ps of spread at the tile clock pins at SS, over its bar of
25 ps. The four west tiles' pins arrive 389 to 400 ps and the four east tiles' 375 to 382 ps, so
the tree builder's skew bound, which it meets on estimated wires, does not survive routing. On
run 008's layout, before the M8 and M9 mesh changed the placement, the spread was 11.9 ps.

Fix tried
---------

A step at the start of the ECO (``flow/pdm_top/eco.tcl``, ``TOP_TILE_CLOCK_SPREAD``) reads the late
arrival at SS of each tile clock pin on the routed wires and puts a BUFx4 ahead of every pin that
arrives more than ``TOP_TILE_CLOCK_SPREAD`` ps before the latest. The repair of the ECO then
answers for the paths that the later clock moves, and the incremental route wires the buffers.
Both trials started from run 012's routed database and ran the ECO only. The clock report ran on
each ECO database with its own extraction, not sign-off's.

=====================================  ===========  ============  ============
figure                                 run 012      trial 1       trial 2
=====================================  ===========  ============  ============
``TOP_TILE_CLOCK_SPREAD``              none         12 ps         18 ps
delay buffers on tile pins             0            5 (T3 to T7)  4 (T4 to T7)
tile-pin skew at SS                    25.6 ps      31.0 ps       23.5 ps
tile-pin skew at FF                    16.1 ps      18.5 ps       21.8 ps
port-register skew at SS               14.3 ps      13.9 ps       13.9 ps
setup at SS, own timer, after the ECO  +5.1 ps      +20.0 ps      +19.9 ps
hold at FF, both modes, own timer      +11.3 ps     +9.9 ps       +9.9 ps
router violations                      0            0             0
=====================================  ===========  ============  ============

In the ECO's own measure a buffer adds about 10 ps, but in the report's, midway between early and
late on the extracted wires, it added 20 to 26 ps, and the west tiles' pins came out 8 to 11 ps
earlier after the repair. Trial 1 buffered T3, which then ended the latest of all. Trial 2 left
T3 alone and met the bar with 1.5 ps to spare at SS.

Trial 2 through the final stage
-------------------------------

The top was then built again from synthesis at commit 3adef88 with ``TOP_TILE_CLOCK_SPREAD = 18``,
on run 012's tile, and taken through the final stage and sign-off. The stages before the ECO came
out as run 012's, and the ECO put the same four buffers ahead of T4 to T7. On sign-off's
extraction the clock report reads 25.0 ps at SS and 25.0 ps at FF, over the bar at both corners:

==================  ==============  ==============
tile pin            run 012, SS     trial 2, SS
==================  ==============  ==============
T0 to T3            389.0 to 400.4  389.1 to 400.2
T4 to T7            374.8 to 382.2  406.4 to 414.2
==================  ==============  ==============

On the final wires a buffer adds 25 to 32 ps, and the west tiles did not move, so the east tiles
overshoot. The earlier reading of 23.5 ps came from the ECO's own extraction before the final
stage. Sign-off's checks passed as far as the run went (setup +27.8 ps at SS, hold +9.6 ps at FF,
drop, routing, gatesim, clocks and the rest), and the run was stopped before its mutation run and
DRC, since the layout misses the clock report's bar and is not adopted.

Result
------

Neither trial meets the bar on sign-off's extraction, so the step stays off by default and the
released layout is run 012's. A delay of 12 to 20 ps is what the east tiles need: a smaller
buffer, or a step that reads the midway arrival on the final extraction as the clock report does,
is the next attempt.
