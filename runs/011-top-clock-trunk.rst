Planned clock trunk at the top
==============================

The specification plans the top's clock as an unloaded trunk from the west ``clk`` pin along the
south margin to a root at the centre of the strip, then equal branches to the eight tile clock
pins, with the centre's registers balanced to the tiles' insertion delay. Runs 007 and 008 used
the tree builder's tree from the port instead, with a skew bound of 25 ps and each tile's insertion
delay read from its view. This run builds the planned structure and compares it with run 008 at
the clock tree and at global route, on run 008's placed database.

Structure
---------

``flow/pdm_top/clock_trunk.tcl`` finds the clock port, the tile clock pins, the centre registers
and the 18 clock gates by query. It places four BUFx12 on free sites of the south margin, at most
100 um apart, from the west pin to a root at x = 291 um on the axis of the tile pins, and builds a
tree of ten buffers with equal branch lengths from the root to the tile pins and a tap for the
centre. The trunk nets get a rule of double width and spacing on M4 to M7 and are held from
repair. The tree builder then runs below the centre's tap and each clock gate only, and the
``hclk`` tree in the west region is built as before. After the builder,
``flow/pdm_top/clock_balance.tcl`` pads the tiles (pin arrival plus the tile's own tree from its
slow view), the centre and each gate's registers with delay buffers up to the latest group, on
late arrivals at SS. The SRAM clock pins keep their own buffers from the nearest ungated leaf, as
in run 008. ``TOP_CLOCK_STRUCTURE = trunk`` selects it.

Figures
-------

Slack comes from the stage summaries. Clock figures come from ``make clock-report-top``, with the
placement estimate at the tree and the global-route estimate at global route, as arrivals midway
between early and late. The trunk ran twice with the same inputs and gave the same figures.

==========================================  ==============  ===============  ==============  ===============
figure                                      run 008, tree   trunk, tree      run 008, route  trunk, route
==========================================  ==============  ===============  ==============  ===============
setup at SS (ps)                            +17.7           +1.8             +10.7           +9.9
hold at FF, func and shift (ps)             +9.4            -7.1             +6.1            +10.0
cells                                       86,058          87,057           91,186          90,069
``clk`` registers at SS, mean (ps)          563.0           680.1            633.0           728.1
tile pins at SS (ps)                        372.4 to 383.3  499.9 to 500.5   444.8 to 466.3  544.2 to 571.4
tile-pin skew at SS / FF (ps)               10.9 / 20.1     0.6 / 0.6        21.6 / 20.8     27.2 / 18.3
port-register skew, ``clk``, at SS (ps)     6.2             7.9              27.2            32.6
worst register clock slew at SS (ps)        40.3            33.0             47.3            34.1
clock power at SS / FF (mW)                 3.71 / 6.18     4.16 / 6.93      3.82 / 6.34     4.29 / 7.12
clock cells                                 586             796              586             796
==========================================  ==============  ===============  ==============  ===============

Global routing reported the same overflow figure, 103 tracks, for both trees.

Result
------

The trunk loses on insertion delay (95 ps more to the registers), clock power (12% more) and
tile-pin skew, which ends at 27.2 ps at SS after global routing against the report's bar of 25 ps.
It wins on hold at FF and on cell count. The causes:

* The tiles' clock pins sit at the middle of their south edges, so every branch runs back east or
  west over the trunk, and each tile gets the longest path.
* The gated trees come out 390 to 680 ps late, so every other group is padded up to them, which
  costs delay, power and common path.
* The equal branches do not stay equal after global routing. The west branches took M5 and M3
  detours through the crowded west margin and read about 569 ps, the east ones about 545 ps.
  Holding them equal would need the router to keep each branch's layers and length, which was not
  tried.

The tree builder's tree stays the flow's default, and the trunk stays selectable. On run 008's
final layout with run 009's parasitics the clock report passes at both corners: registers at
553.7 ps, tile-pin skew 11.9 ps at SS and 14.3 ps at FF, port-register skew 12.9 ps at SS (sign-off
reads 12.914 ps on the same register) and clock power 3.61 mW at SS.

Not run
-------

The trunk was not taken through detailed routing, the ECO or sign-off. The balance works on late
arrivals at SS while the report reads midway arrivals, so the report shows -12.9 ps between the
centre and the tiles' registers at global route.
