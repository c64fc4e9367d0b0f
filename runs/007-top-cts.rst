Top clock tree and global route
===============================

We took the placed ``pdm_top`` through the clock tree and global routing with the new targets
``cts-top`` and ``grt-top`` in ``flow/pdm_top/top.mk``. Each keeps a content stamp and its database
under ``build/pdm_top/<stage>/``. ``route-top`` is written but was not run, because global routing
left setup 65 ps short at SS. The stages after placement load the slow and the fast corner together
from ``flow/pdm_top/route.mk``, with the tile's fast view beside its slow one, so the placed top
stays as it was. Every run used the tile's views from the routed tile and left the tile's flow
alone. A second ``make grt-top`` gave the same figures to the tenth of a picosecond.

Clock tree
----------

The tree is built as in the tile, from RVT buffers with a BUFx12 at the root, with clock wires
estimated on M5 and a skew bound of 25 ps. The SRAMs' clock pins are taken off ``clk`` before the
tree is built. Once it stands, each pin is joined to the nearest leaf net of the register tree, and
the constraints are read again before setup and hold are repaired at both corners. The tree builder
reads each tile's insertion delay from its view and starts the tile's branch that much earlier. The
tile's slow view gives 165 to 188 ps from its clock pin to its registers at a 30 ps slew, and its
fast view 85 to 103 ps. Clock arrivals, midway between early and late, from ``clock_func_*.txt``:

==========================  ================  ================  ================  ================
pins                        tree, SS (ps)     tree, FF (ps)     global route, SS  global route, FF
==========================  ================  ================  ================  ================
centre registers (6,255)    553.8 to 622.0    304.4 to 348.4    614.6 to 698.5    342.1 to 398.6
centre registers, mean      558.9             312.7             634.4             362.6
tile clock pins (8)         369.8 to 385.0    208.1 to 226.2    430.1 to 457.5    248.0 to 277.0
SRAM clock pins (16)        592.2 to 625.4    335.4 to 351.3    673.5 to 702.7    378.9 to 402.4
==========================  ================  ================  ================  ================

With the tile's own tree added, a tile's registers are clocked about 5 ps before the mean of the
centre's registers at SS and level with them at FF after the tree. At global route the tiles move
to about 13 ps before the mean at SS and 5 ps at FF. The routed clock wires add 50 to 75 ps
everywhere, against the M5 estimate. The SRAMs' clocks arrive 30 to 70 ps after the registers' mean,
for a reason we have not yet looked into. ``report_clock_skew`` at SS after the tree reads::

  Clock clk
    659.7 source latency u_launch.launch_word[121]$_DFF_P_/CLK ^
   -351.5 target latency u_tile1/clk ^
     28.0 clock uncertainty
    -24.8 CRPR
  --------------
    311.4 setup skew

That figure takes the tile pin without the tile's own tree, so it overstates the skew by about
176 ps. The latest registers, the launch registers in front of the tiles among them, come up to
63 ps after the mean (622.0 against 558.9 ps).

Three faults were found here and fixed before the figures below:

* ``scan_en`` freed in the timing repair, as the tile does, is timed from ``clk`` into the scan
  pins of the ``hclk`` registers, whose edges come 2 ps apart. Those paths read -1,130 ps and made
  setup repair give up early, at -160 ps on the tracker. The repair of loads and slews now runs
  with ``scan_en`` free, which gives it a tree, and timing repair runs with it held at 0. Shift
  timing has its own constraints and was not reported here.
* Repair after the tree took SLVT from 22.8% to 32.4%, and the Vt recovery stopped at 28.1% with
  its slack spent. Repair now keeps each cell's Vt (``SKIP_VT_SWAP = 1``), and the recovery runs
  after the stage with a limit of 24%.
* The first global route stopped in pin access with no access point on 5,216 tile pins, all pins
  of all eight tiles. The tiles stood at (11.340, 11.340) um and at other offsets that put their M4
  and M5 pins 6 to 24 nm off the top's tracks. ``footprint.tcl`` now moves each tile's origin onto
  the 48 nm grid, with mirrored tiles at 18 nm past it. This moved the tiles by less than 48 nm and
  placement was run again.

Global route
------------

Global routing has no overflow. At the end, 505 gcell edges exceed the derated capacity (0.25 on M2
to M7) by 636 tracks, and each of them still has free tracks. The busiest place is the channel
between T0 and T1 at (57.0, 12.5) um. Repair on the routes then added 10,897 buffers on 10,478
nets. It counted 15,294 nets into or over the tiles and SRAMs against 1 slew, 3 load and 322
length violations, so most of these buffers answer no limit. It also resized 10,411 cells and added 2,636 hold buffers. Setup stayed 62 ps short with 673 endpoints
failing, most of them in the tracker and the delay loop. The worst path at SS::

  u_loops.u_delay_loop.x_mixed_im[5]$_DFF_P_/CLK   682.0
  u_loops.u_delay_loop.residual[18]$_DFFE_PP_/D    1587.5 arrival  1522.6 required  -65.0 slack

A trial that let the repair on the routes swap Vt reached -26 ps at 28% SLVT. The recovery then took
SLVT to 23.9%, by estimates from placement, and the routes read -102.6 ps on an SRAM's address pin.
We dropped that trial and kept repair within each cell's Vt.

Figures
-------

Slack is the worst at each corner in ``func``, from our own timer, with ``scan_en`` at 0.
Placement has ideal clocks and estimated wires, the tree estimated wires and global route its
routes. The placed column is from the run again with the tiles on the tracks.

==================  ==========  ==========  ============
figure              placed      clock tree  global route
==================  ==========  ==========  ============
setup at SS (ps)    +3.8        +2.8        -65.0
TNS at SS (ps)      0           0           -18,507.6
setup at FF (ps)                +342.3      +325.0
hold at SS (ps)     +20.9       +16.7       +12.0
hold at FF (ps)                 +10.0       +4.9
cells               82,209      88,202      100,273
cell area (um2)     10,402.1    10,897.3    12,199.1
SLVT / LVT / RVT    22.8/38.8/  22.0/36.8/  19.8/31.7/
                    38.4%       41.3%       48.5%
==================  ==========  ==========  ============

The Vt rule holds at every stage. The 6,263 sinks of ``clk`` took 403 tree buffers, and the 184 of
``hclk`` took 35.

Open
----

* Detailed routing was not run, so there are no routed or extracted figures, no DRC count and no
  GDS. ``route-top`` has not run even once.
* Setup at global route is 65 ps short. The 10,897 buffers that repair put on nets into or over the
  macros come first, and then a second setup repair without the pass limit, as at placement.
* Hold at FF is 4.9 ps at global route, under the 10 ps margin. Shift-mode timing and the hold of
  the shift paths at the top were not checked.
* The SRAMs hang on the nearest leaf, so they are clocked later than the registers that feed them,
  which costs hold into them. A leaf chosen for its arrival was not tried.
* The skew bound of 25 ps and the hold margin of 10 ps were the only settings tried. No sign-off
  check was run on these databases.
