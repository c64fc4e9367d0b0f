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

Result
------

Trial 2 meets the report's bars at both corners on the router's extraction, but it was not
signed off: the step stays off by default, and the released layout is run 012's. The pending row
``clock-top`` keeps run 012's figure. Adopting it needs ``TOP_TILE_CLOCK_SPREAD = 18`` in the flow,
a new ECO and final stage and a whole sign-off run. The margin is thin, and a step that reads the
same midway figure on sign-off's extraction as the report does would be the sounder form.
