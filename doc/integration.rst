Clarence-PDM integration notes
==============================

``pdm_top`` is a hard macro of one lane of the receiver, a strip of 571.968 x 96.660 um. The
upstream receive DSP abuts its south edge, where the 512-bit sample input enters, and the FEC
decoder abuts its north edge, where the corrected samples leave. AHB-Lite, clocks, resets and
test ports are on the west edge. Functions, ports and registers are specified in the
Clarence-PDM specification and the Clarence-PDM interface. Every figure below names the run
that measured it, as listed in ``runs/``.

These notes describe release 2.3. It differs from release 2.2 only in the scale of the residual
at a ``COEF_WIDTH`` below 11, and the macro is built at 11, where the netlists and layouts of both
levels are those of 2.2 byte for byte. Release 2.2 is release 2.1 with four faults at the sample
ports mended. Pins, pin order, outline and register map are those of 2.1, so 2.3 drops in for
either, but the sample ports behave as the Clarence-PDM interface now states: valid words after a
compute reset carry zeros until the first update, every valid word has the tone removed at its
own phase, and no valid word after an acquisition comes from another offset. The least feed that
the chip's grid must supply is narrower than 2.1's (Supply model). Both levels of 2.3 pass the
sign-off command and the checks of the project's own from one ``make signoff`` run on a clean
checkout (run 032). Figures of the top name run 031 or 032 where 2.2 changed them, and otherwise
the run that measured them. Runs 031 and 032 read the same layouts.

Release 2.3
-----------

At ``COEF_WIDTH`` 8, 9 and 10 the residual that ``PHASE[31:16]`` shows and the drift alarm
compares with ``DRIFT_LIMIT`` now has the scale that the Clarence-PDM interface gives, in sample
LSBs. At ``COEF_WIDTH`` 11, the width of the delivered macro, nothing changes: the final DEF,
netlist and GDS of both levels equal those of 2.2 (``runs/032-final.sha256``), and so do the pin
tables and the timing models. Only a macro built at a narrower width behaves differently from
2.2, where the residual of 2.2 read ``2**(11 - COEF_WIDTH)`` times too small.

Release 2.2
-----------

The pin tables below, written again from run 031's final DEFs and the tile's LEF, equal those of
release 2.1 (``make check-pins-top`` and ``make check-pins-tile``). The tile's layout is 2.1's
byte for byte. What differs is inside the top:

===============================  ===============================  ===============================
item                             release 2.1                      release 2.2
===============================  ===============================  ===============================
spare clusters                   8 in each tile, 25 in the top    8 in each tile, 26 in the top
top's own cells, synthesized     58,751                           58,427
top cells, final layout          75,038                           78,169
least feed                       every second group of each row   every group over the centre
                                                                  block, every second elsewhere
timing models                    run 027's final layout           run 031's final layout, which
                                                                  ``make views`` writes again
===============================  ===============================  ===============================

Release 2.1
-----------

The pins do not change: the pin tables below, written again from run 027's final DEFs of both
levels and from the tile's LEF, equal those of release 2.0 word for word (``make check-pins-top``
and ``make check-pins-tile``), and both LEFs keep their sizes. What differs is inside:

===============================  ===============================  ===============================
item                             release 2.0                      release 2.1
===============================  ===============================  ===============================
spare clusters                   none                             8 in each tile, 25 in the top
top's own cells, synthesized     58,751                           58,751, the same netlist
top cells, final layout          78,571                           75,038
tile cells, final layout         15,305                           15,406
timing models                    run 023's final layout           run 027's final layout, which
                                                                  ``make views`` writes again
===============================  ===============================  ===============================

Each spare cluster holds two scan flops (RVT), two AOI22, two NOR2, two NAND2, six inverters, an
AOI21, an OAI21, an XOR2 and a BUFx4 (LVT), with every input on a TIELO of its own and every output
open. One cluster builds a two-bit register with enable and synchronous reset and a decode term,
or two multiplexers, or three or four smaller changes. The specification (Spare cells) gives the
classes of change, the rules for joining a spare flop to a clock and a scan chain, and the slack
that a fix needs at the reach of 30 um in the tile and 40 um at the top. A fix in the tile changes
the tile's masks once and so reaches all eight tiles.

==========  ========  ===============================================================
level       clusters  where
==========  ========  ===============================================================
tile        8         two on each lane's rotator, one on each lane's tone subtraction and
                      one on each lane's output rounding
top, west   3         AHB-Lite slave, reset synchronizers, register and status transfer
top, south  7         register and status transfer, delay loop, feeder, one at x = 173 um
top,        13        Jones tracker, carrier, CORDIC, tone estimator, loop control,
centre                launch, delay buffer, one at the block's west side
top, north  3         over T2's output ports, near the status snapshot's flops there, and
                      along the middle and east thirds of the output ports
==========  ========  ===============================================================

.. image:: images/pdm_top_spares.png
   :alt: Final pdm_top layout of releases 2.2 and 2.3, runs 031 and 032, with the 26 spare clusters of the top and the 8 of each tile framed

.. image:: images/pdm_tile_spares.png
   :alt: Final pdm_tile layout of releases 2.1 to 2.3, runs 027, 031 and 032, with its 8 spare clusters framed

The spares are named ``spare_<cluster>_<cell><index>``, so an ECO finds them by name. Their flops
are on no scan chain and their clocks are tied low, so the chains, the clock tree and the power of
2.0 stand. A held or gated macro output is made in the tiles' clusters on the output rounding.

Release 2.0
~~~~~~~~~~~

Nothing changes at the pins: the pin tables below, written again from run 023's final DEF,
equal those of release 1.2 word for word (``make check-pins-top``), and the LEF keeps its size
and pins. What differs is inside:

===============================  ===============================  ===============================
item                             release 1.2                      release 2.0
===============================  ===============================  ===============================
top's own cells, synthesized     70,658                           58,751
top cells, final layout          92,440                           78,571
power at the workload            127.47 mW                        127.24 mW
top's own flops, scan chains     6,490                            6,322, chains 40 to 46 of 867
                                                                  to 873 flops
timing models                    run 020's final layout           run 023's final layout, which
                                                                  ``make views`` writes again
static drop, VDD / VSS           1.05% / 1.16%                    1.22% / 1.20%
===============================  ===============================  ===============================

The Liberty models of 2.0 come from a new layout, so their arcs differ from 1.2's by the few ps
that the port paths moved. Firmware sees no difference, since registers, ``ID`` and function are
those of 1.2.

Release 1.2
~~~~~~~~~~~

Firmware tells the releases apart by ``ID``. A release 1.1 macro ignores writes to 0x18 and reads
0 there and in ``STATUS[20]``, so firmware of 1.2 can run on 1.1 without the alarm.

==========================  ============================  ============================================
item                        release 1.1                   release 1.2
==========================  ============================  ============================================
``ID``                      0x50444D31                    0x50444D32
0x18                        not mapped, reads 0           ``DRIFT``, RW, reset 0: ``DRIFT_LIMIT[15:0]``,
                                                          carried by the register transfer
``STATUS[20]``              0                             ``DRIFT``, through the status snapshot
registers of the top        6,439                         6,490
scan chains 43, 44, 47      894, 894 and 184 flops        907, 899 and 217 flops
cells of the top            92,067                        92,440
ports, pins, outline        as listed below               unchanged (sign-off's frozen check)
tile, SRAMs, supply grid    as listed below               unchanged
timing models of the top    run 015                       run 018, within 3.8 ps of flat timing at
                                                          every port
==========================  ============================  ============================================

The alarm sets at an edge at which ``LOCKED`` is set, ``DRIFT_LIMIT`` is not 0 and the magnitude
of ``Im(Mr)[31:16]`` exceeds ``DRIFT_LIMIT``, and stays set until acquisition starts, an applied
transfer clears ``LOOP_EN``, or the compute reset. The Clarence-PDM specification (Drift alarm)
gives the edge cases. Every 1.1 cell of the top keeps its place and size. The ECO added 440 cells,
removed 67 and rerouted 901 nets (run 018).

Outline
-------

=================  ==================================  ===================================
figure             value                               note
=================  ==================================  ===================================
die                571.968 x 96.660 um                 55,286.4 um2, 5.9:1
core               1.350 to 570.618 x 1.350 to 95.310  1.35 um margin on every side
signal routing     M1 to M7                            tiles on M1 to M6
supply             M8 and M9 mesh                      pins on M9
instances          8 ``pdm_tile``, 8 SRAMs             tiles T0 to T3 in R0, T4 to T7 in MY
=================  ==================================  ===================================

The outline is fixed, and the limits hold its die area to at most 55,300 um2. The macro is
meant to be placed in R0, with its south edge towards the upstream DSP, because the port
budgets below assume both neighbours abut.

Pins
----

Signal pins are 24 nm wide and sit on the die edge. The table below and the supply table under
Power are written by ``scripts/pin_table.py`` from the final DEF of run 015, whose pins release 1.2
keeps exactly (sign-off's frozen check, run 018), and release 2.0 as well (the same tables from run
023's final DEF, ``make check-pins-top``)
(``python3 scripts/pin_table.py build/pdm_top/final/pdm_top.def``, with ``--supply`` for the
second). Positions run along the edge, x on the south and north edges and y on the west edge.

=====  ===============  ======  =====  =====  ============================
edge   ports            dir     layer  count  position along the edge (um)
=====  ===============  ======  =====  =====  ============================
south  in_data[511:0]   input   M5     512    202.2 to 379.7
south  in_valid         input   M5     1      291.4
north  out_data[511:0]  output  M5     512    13.7 to 568.2
north  out_valid        output  M5     1      527.1
west   clk              input   M4     1      3.4
west   rst_n            input   M4     1      3.6
west   scan_en          input   M4     1      3.8
west   test_mode        input   M4     1      3.9
west   hclk             input   M4     1      4.1
west   hresetn          input   M4     1      4.3
west   hsel             input   M4     1      4.5
west   hready           input   M4     1      4.7
west   hwrite           input   M4     1      4.9
west   htrans[1:0]      input   M4     2      5.1 to 5.3
west   hsize[2:0]       input   M4     3      5.5 to 5.9
west   haddr[11:0]      input   M4     12     6.1 to 8.2
west   hwdata[31:0]     input   M4     32     8.4 to 14.3
west   hrdata[31:0]     output  M4     32     14.5 to 20.5
west   hreadyout        output  M4     1      20.7
west   hresp            output  M4     1      20.8
west   scan_in[47:0]    input   M4     48     21.0 to 30.1
west   scan_out[47:0]   output  M4     48     30.3 to 39.3
=====  ===============  ======  =====  =====  ============================

The input bus lies over the centre block, in bit order from west to east. The output bus lies
in eight groups, ``out_data[64k+63:64k]`` over tile ``k``. Its bits ascend from west to east
over T0 to T3 and descend over the mirrored T4 to T7. The east edge has no pins.

Tile pins
~~~~~~~~~

The tile is placed eight times inside the macro and has no pins of the macro's own, but its
abstract is what the top is built against, so its pins are published too. The tables are written
by ``scripts/pin_table.py`` from the tile's final DEF of run 023, which is the tile of release
1.1 (run 015), and with ``--lef`` the same tables come from its LEF abstract. Release 2.1's tile
gives the same tables from its final DEF and its LEF (run 027, ``make check-pins-tile``). Positions are in the
tile's own frame, as placed in R0. The M6 straps are the tile's supply pins and run east to west.

=====  ======================  ======  =====  =====  ============================
edge   ports                   dir     layer  count  position along the edge (um)
=====  ======================  ======  =====  =====  ============================
south  scan_in[4:0]            input   M5     5      17.4 to 19.4
south  tile_index[2:0]         input   M5     3      19.9 to 21.5
south  rst_n                   input   M5     1      21.9
south  scan_en                 input   M5     1      22.4
south  clk                     input   M5     1      22.9
south  test_mode               input   M5     1      23.4
south  scan_out[4:0]           output  M5     5      23.9 to 26.7
north  out_data[63:0]          output  M5     64     2.4 to 42.9
north  out_valid               output  M5     1      43.5
west   pass_data[191:0]        output  M4     192    2.8 to 51.6
west   pass_valid              output  M4     1      51.8
west   pass_coef_load          output  M4     1      51.9
west   pass_coef_step[15:0]    output  M4     16     52.1 to 55.0
west   pass_coef_phase[15:0]   output  M4     16     55.2 to 58.1
west   pass_coef_tone[21:0]    output  M4     22     58.3 to 62.3
west   pass_coef_matrix[87:0]  output  M4     88     62.5 to 79.2
east   in_data[255:0]          input   M4     256    2.6 to 51.6
east   in_valid                input   M4     1      51.8
east   coef_load               input   M4     1      51.9
east   coef_step[15:0]         input   M4     16     52.1 to 55.0
east   coef_phase[15:0]        input   M4     16     55.2 to 58.1
east   coef_tone[21:0]         input   M4     22     58.3 to 62.3
east   coef_matrix[87:0]       input   M4     88     62.5 to 79.2
=====  ======================  ======  =====  =====  ============================

===  =====  ======  ==========  ==========  ===============  ===============
net  layer  straps  width (um)  pitch (um)  centres (um)     extent (um)
===  =====  ======  ==========  ==========  ===============  ===============
VDD  M6     15      0.29        5.4         y 2.25 to 77.85  x 1.35 to 44.50
VSS  M6     15      0.29        5.4         y 1.86 to 77.46  x 1.35 to 44.50
===  =====  ======  ==========  ==========  ===============  ===============

Clocks
------

The two clocks are asynchronous to each other. Every path between them ends at a
synchronizer's first stage or starts at a held bank, and the SDC bounds each one with a maximum
delay.

========  ================  ==============  =================  ================
port      func              shift           setup uncertainty  hold uncertainty
========  ================  ==============  =================  ================
``clk``   941 ps            5 ns (200 MHz)  28 ps              8 ps
``hclk``  2.5 ns (400 MHz)  5 ns (200 MHz)  75 ps              8 ps
========  ================  ==============  =================  ================

In shift mode both clock ports carry the 200 MHz shift clock (see Test below).

The arrivals below are counted from the clock pins and taken midway between the early and the
late clock, by ``make clock-report-top`` on the final layout with sign-off's parasitics (run 031).
The tiles' own insertion delay, from their clock pin to their registers, adds 164 ps at SS and
86 ps at FF (the tile's view, run 027), so the tiles' registers land with the centre's.

==========================  ================  ================
pins                        SS (ps)           FF (ps)
==========================  ================  ================
``clk`` registers (6,136)   566.7 to 587.8    309.9 to 326.3
``clk`` port registers      570.9 to 586.7    314.2 to 325.4
tile clock pins (8)         391.0 to 409.0    218.2 to 237.1
SRAM clock pins (8 SRAMs)   616.5 to 625.2    332.0 to 339.7
``hclk`` registers (217)    313.1 to 322.8    165.9 to 177.6
==========================  ================  ================

The tile clock pins spread over 18.0 ps at SS and 18.9 ps at FF, against 25 ps. The ECO makes
SLVT the buffers of the tile pins that it finds late, three of them in run 031. The spread at the
``clk`` port registers is 10.4 ps at SS and 8.3 ps at FF from their mean, against 47 ps. The
worst slew at a register's clock pin is 39.1 ps at SS. The clock network draws 3.33 mW at SS and
5.55 mW at FF (run 031).

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Each budget
counts from the clock edge at the macro's port registers, at their mean arrival, and not from
the clock pin. The chip's tree must therefore bring the neighbours' registers to about the
arrival given above for the port registers, or the difference comes out of the budget. All
minimum delays are 0.

In ``func``:

=========================================  =====  ==========  ===========  ======
ports                                      clock  input (ps)  output (ps)  share
=========================================  =====  ==========  ===========  ======
``in_data``, ``in_valid``                  clk    376                      40%
``out_data``, ``out_valid``                clk                423          45%
AHB-Lite inputs, ``hresetn``               hclk   1,250                    50%
AHB-Lite outputs                           hclk               1,250        50%
``rst_n``, ``scan_en``, ``test_mode``      clk    470.5                    50%
``scan_in[46:0]``, ``scan_out[46:0]``      clk    470.5       470.5        50%
``scan_in[47]``, ``scan_out[47]``          hclk   1,250       1,250        50%
=========================================  =====  ==========  ===========  ======

The AHB-Lite inputs are ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata`` and
``hready``, and its outputs ``hrdata``, ``hreadyout`` and ``hresp``.

In ``shift`` every port is held to 2,500 ps, half of the shift period, against the same clock
as in ``func``. The sign-off limits hold the same budgets, so they can't be widened from the
chip's side without changing the specification.

Note the following about single ports:

* ``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift`` by case
  analysis. They must be static in operation, and change only between modes.
* ``rst_n`` is asynchronous, so a bound takes the place of its budget. It must reach the
  first stages of its synchronizers within 1,411.5 ps, which holds its 470.5 ps input delay and
  one compute period.
* ``hresetn`` is timed as an AHB input on ``hclk``, and into the compute domain's synchronizer
  within 2,191 ps.
* ``hreadyout`` is tied to 1 and ``hresp`` to 0.

Resets
------

Both resets are active low. Every flop that a reset clears takes it synchronously, so both
clocks must run while a reset is asserted. ``rst_n`` may change at any time and is synchronized
into each domain. ``hresetn`` must be deasserted in step with ``hclk``, as the AHB-Lite system
does. In ``test_mode`` every internal reset is held inactive, so ``test_mode`` must be 0 for a
reset to act.

===========  ========================================  ==========================
reset        minimum length                            at the functional clocks
===========  ========================================  ==========================
``rst_n``    24 cycles of ``clk`` and 8 of ``hclk``    22.6 ns
``hresetn``  8 cycles of ``hclk`` and 24 of ``clk``    22.6 ns
===========  ========================================  ==========================

The lengths let each domain see the other's reset through its synchronizer. A slower clock
lengthens them in proportion. Either reset may be applied alone, and the Clarence-PDM interface
gives the outcome of each case in its Resets section. After power-up we expect this sequence:

1. Start ``clk`` and ``hclk``, with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_n`` and ``hresetn`` together for at least the lengths above.
3. Deassert ``hresetn`` on an edge of ``hclk``, and ``rst_n`` at any time. The slave takes an
   AHB-Lite transfer from the first ``hclk`` cycle after ``hresetn`` rises.
4. The fabric side sends a forced transfer of the reset values, which starts acquisition with
   ``LOOP_EN`` at its reset value of 1.
5. Write ``TONE_STEP``, ``AVERAGE``, ``GAIN`` and ``OFFSET``, then write ``CTRL`` with
   ``LOOP_EN``, ``TRACK_EN`` and ``ACQUIRE`` set (0x00000103) to start acquisition from the
   programmed values.
6. ``out_valid`` stays low until acquisition ends, which ``STATUS`` shows by ``LOCKED`` or
   ``TIMEOUT``.

``out_valid`` falls four ``clk`` edges after ``rst_n`` is asserted, and ``in_valid`` is ignored
during the compute reset.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps of the macro's mesh, which run north to south over
the height of the die in pairs of one ``VSS`` and one ``VDD`` strap, 1 um apart. Below them the
M8 straps of both rails run east to west at the same width, spacing and pitch. The table is
written by ``scripts/pin_table.py --supply`` from the final DEF of run 015.

===  =====  ======  ==========  ==========  =================  =============
net  layer  straps  width (um)  pitch (um)  x of centres (um)  y (um)
===  =====  ======  ==========  ==========  =================  =============
VDD  M9     79      2.00        7.2         8.35 to 569.95     1.34 to 95.32
VSS  M9     79      2.00        7.2         5.35 to 566.95     1.34 to 95.32
===  =====  ======  ==========  ==========  =================  =============

The supply is 0.7 V at TT, 0.63 V at SS and 0.77 V at FF, the kit's corners. The macro's power
at the sustained workload, its share in the tiles and SRAMs and the drop are given in the
README's tables of results: 127.24 mW for release 2.0, 91.4 mW of it in the tiles and SRAMs (run
023), against 127.47 mW for release 1.2. Each tile counts with the power of its own run and each
SRAM with the assumed 2 mW.

Supply model
~~~~~~~~~~~~

The static drop was computed for this feed, which the specification states under Power grid.
The chip's grid reaches the macro's M9 straps in groups of three feed points 7 um apart along one
strap, in a south row over y = 17.2 to 31.2 um and a north row over y = 65.5 to 79.5 um. Along x
the groups of each rail stand 21.6 um apart and alternate between the rows.

=======  ===========================  ===========================
rail     south row, y = 17.2 to 31.2  north row, y = 65.5 to 79.5
=======  ===========================  ===========================
``VDD``  x = 8.55 + 43.2n             x = 30.15 + 43.2n
``VSS``  x = 26.95 + 43.2n            x = 5.35 + 43.2n
=======  ===========================  ===========================

Positions are in um. Each rail has 27 groups and 81 feed points. The chip's grid must feed at
least the least feed, every group from x = 178 to 376 um, over the centre block and its edges,
and every second group of each row outside it with the westmost included, in both rows:

=======  ==============================================  ==============================================
rail     south row, y = 17.2 to 31.2                     north row, y = 65.5 to 79.5
=======  ==============================================  ==============================================
``VDD``  8.55, 94.95, 181.35 to 354.15 every 43.2,       30.15, 116.55, 202.95 to 375.75 every 43.2,
         440.55, 526.95                                  462.15, 548.55
``VSS``  26.95, 113.35, 199.75 to 372.55 every 43.2,     5.35, 91.75, 178.15 to 350.95 every 43.2,
         458.95, 545.35                                  437.35, 523.75
=======  ==============================================  ==============================================

These positions fix the macro's place against the chip's bumps. Further feed points can only
lower the drop. On the final layout of release 2.2 sign-off reads:

=====================================================  ========  ========  =====
feed                                                   ``VDD``   ``VSS``   run
=====================================================  ========  ========  =====
every group, both rows (``signoff/pdm_top.toml``)      1.12%     1.27%     031
the least feed (``signoff/pdm_top_sparse_feed.toml``,  1.13%     1.28%     031
drop only)
every second group of each row, the least feed of 2.1  1.83%     2.04%     030
=====================================================  ========  ========  =====

Release 2.1 read 1.17% and 1.17% with every group and 1.64% and 1.70% with every second group
(run 027). Release 2.0 read 1.22% and 1.20% with every group and 1.74% and 1.89% with every second
group (run 023). Release 1.2 read 1.05% and 1.16% with every group (run 018), and release 1.1 1.69% and 1.75% with
every second group (run 015). Both rows are needed. In a trial of our own on release 1.1's layout,
every second ``VSS`` group taken from the north row alone read 3.11%.
The centre block and its SRAMs draw about 2.7 W/mm2. The 3% limit of
the specification is shared as 2% at the top and 1% in the tile.

Test
----

The macro is full scan with 48 chains. In ``shift`` both ``test_mode`` and ``scan_en`` are 1 and
both clock ports carry the 200 MHz shift clock. ``scan_en`` makes every flop take its scan
input and every clock gate pass the clock. ``test_mode`` holds every internal reset inactive and
opens the scan outputs, which are 0 while it is low. In operation both ports are 0.

=========  ======  ============  ===================  ===============================
chains     clock   flops each    polarity             path
=========  ======  ============  ===================  ===============================
0 to 39    clk     317 or 315    inverting            ``scan_in[5k+c]`` through chain
                                                      ``c`` of tile ``k``
40 to 45   clk     873           inverting            top's own flops
46         clk     867           inverting            top's own flops
47         hclk    217           inverting            top's own flops on ``hclk``
=========  ======  ============  ===================  ===============================

Chain 4 of every tile holds 315 flops and the other four 317. The top's chains are stitched by
location after placement, so their lengths belong to one layout, and the scan check reads them
again from every build. The longest chain takes 873 shift cycles, 4.37 us at 200 MHz.
``make scan-shift-top`` shifted all 48 chains of the final netlist with no failure (run 031).
Capture uses the same clocks with ``scan_en`` at 0. No separate capture mode is constrained, and
no test patterns or fault coverage were produced.

Views
-----

``make views`` writes the hand-off views of both levels under ``build/views`` from the final
routed databases, and ``make check-views`` checks them. None of them is committed.

===========  =========================================  =======================================
view         ``pdm_top``                                ``pdm_tile``
===========  =========================================  =======================================
GDS          final layout with the tiles merged in;     final layout
             the SRAMs are empty cells, listed in
             ``pdm_top.gds.black_boxes.txt``
LEF          size, signal pins on their edges,          size, pins, supply pins on M6
             blockages on M1 to M8, supply pins on M9
Liberty      ``func`` at SS, TT and FF                  ``func`` at SS, TT and FF
netlist      final gate-level netlist                   final gate-level netlist
SPEF         sign-off's extraction, one RC corner,      the router's extraction, SS, TT and FF
             under the names SS, TT and FF
SDC          ``func`` and ``shift``                     ``func`` and ``shift``
Vt mix       report from the final DEF                  report from the final DEF
===========  =========================================  =======================================

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at 0.77 V and 0 C.
Each Liberty corner is written in a session of its own, from the functional SDC without driving
cells, so that no corner takes another's arcs and no arc counts a driver. The clock-to-output arcs
carry no derate, while setup and hold already include the SDC's, so time the models with the
functional SDC's global derates (late 1.05, early 0.95 on cells and nets). There is no model for
``shift``, whose ports are timed in the SDC of that mode. ``make check-views`` compares the LEF with
the DEF (size, pin names, edges and layers) and times the top's models alone against flat timing of
the macro at its ports, within 15 ps at SS and FF. Its figures are in the README.

Estimates
---------

Some figures rest on models that are not sign-off quality, and stay estimates until the chip
replaces them:

* The kit's SRAM ``fakeregfile_128x64`` has a typical Liberty view only (0.7 V, 25 C). The SS
  and FF corners read it unchanged with a derate of 10% instead of the cells' 5%, so every path
  that touches an SRAM is an estimate at those corners.
* The SRAM has no layout. It is an empty cell in the GDS, which DRC and the layout-to-netlist
  check take as its LEF pins.
* Each SRAM is assumed to draw 2 mW, for power and IR drop alike.
* The feed of the supply is assumed, as the Supply model above describes.
* The power figure comes from activity without cell delays, so glitch power is left out.
* Sign-off timed the tiles by their Liberty views. Flat timing of the whole macro, with each
  tile copy's own parasitics, confirmed the result with +28.2 ps of setup at SS in ``func``,
  inside a tile, and +10.4 ps of hold at FF in both modes (run 031).

The kit has no antenna rules and no LVS deck, so antennas were not checked and the layout check
traced metal to the cells' pins without extracting devices (run 031).

Open
----

* The clock tree is the tree builder's, not the planned unloaded trunk with equal branches,
  which lost on insertion delay, clock power and tile-pin skew (run 011).
* DRC ran the kit's deck on 116 of the die's 580 windows and left 107,329 markers in 15 rules
  that stock blocks break too, which sign-off does not judge (run 031).
* Sign-off's proof of the final netlist against the RTL left 706 of 24,070 compare points, in
  the aligner's products among others, resting on 20,000 random cycles (run 031). The project's
  own two proofs, through the top's synthesized netlist, prove the final netlist equal to the RTL
  in full (run 031).
* Of the top's mutants that the bench leaves, mutant 10 is proved unable to act in operation and
  mutant 96, the reset of the update pipeline stuck at 0, is proved unable to act after any reset
  of the specified length (run 031). The bench catches mutant 29 in the shared array's merge
  since release 2.1. The tile's three, which drop the tile's mask of its registered reset by
  ``test_mode``, are caught by the testbench's ``test_mode`` run.
* No fix uses a spare yet. The rules for joining a spare flop to a clock leaf and a chain
  (specification, Spare cells) are first exercised by the metal-only release.
* The functional SDC cuts setup from the ``scan_in`` ports to the tiles' ``scan_in`` pins, which
  rests on ``scan_en`` being 0 in operation.
