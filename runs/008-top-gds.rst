Top to GDS
==========

We took ``pdm_top`` from synthesis to GDS with ``make final-top``, on the routed tile's views. The
stages after global routing are new: ``route-top`` (detailed route on 8 threads), ``eco-top`` (setup,
hold and port-buffer repair on extracted wires at both corners) and ``final-top`` (GDS with the
tiles' layout merged, timing at each corner). Every figure below comes from the stage reports
under ``build/pdm_top/<stage>/``, timed by our own scripts at SS and FF with ``scan_en`` at 0 in
``func`` and at 1 in ``shift``.

Repair at global route
----------------------

Run 007 left setup 65 ps short at global route, after repair had put 10,897 buffers on nets into and
over the macros (``RSZ-9972``). These cure coupling between neighbouring wires, which no limit of
the design asks for and sign-off does not time. A hook sourced before global routing turns them off
(``tools/top_aim.tcl``). On run 007's clock-tree database, repair at global route then added 14
buffers and setup ended 6.6 ps short instead of 62.5.

Scan chains and constraints
---------------------------

The top's own 6,439 flops are stitched by location after global placement into chains 40 to 47:
seven on ``clk`` of 891 to 894 flops and one on ``hclk`` of 184. No chain ends on a synchronizer's
first stage. The first stitch ended chain 47 on one, because its last two flops were both first
stages, and the new scan check refused it. Two constraint faults showed up at once:

* With every ``scan_in`` port held against ``clk``, the first ``hclk`` flop's scan input read
  -619 ps, and setup repair at placement gave up at -14.6 ps. Both SDCs now hold chain 47's ports
  against ``hclk`` and all others against ``clk``, and placement is back at +3.4 ps.
* In shift mode, ports held against both clocks gave 24 hold misses down to -78 ps at the tiles'
  chain heads. They went with the same change.

The tile's views are now written with ``scan_en`` and ``test_mode`` free, so the tiles' scan
outputs have arcs at the top. A first try put the functional false path on the tiles' scan inputs
as a ``-through`` point. Synthesis then gave 67,615 cells, 83 ps short, against 70,330 cells that
meet the clock with ``-to``, so the SDC keeps ``-to`` and only the flat check reads the other form.

Detailed routing
----------------

The first detailed route ended after four rounds with 510 violations::

  Violations left: 245 Metal Spacing on M4, 99 Lef58SpacingEndOfLine on M4, 51 Corner Spacing on M4, ...
    25 at ( 325.02 40.51 ) - ( 325.13 41.78 ): pins or wires hemmed in by obstructions or supply wires

* 451 lay along the east edge of SRAM bank 6. A mirrored SRAM's pins are 24 nm wide at that edge,
  48 nm from the ends of its M4 supply stripes. Bank 6 had an M5 track 8 nm inside the edge, and the
  router put its vias into the pins against those ends. Each mirrored SRAM now moves east so that
  its edge stands 26 nm past a track, as bank 4's did with no violation.
* 48 were shorts at the mouth of the 1.5 um channel between T0 and T1. The outer tiles' 64 unused
  sample inputs each had a tie cell of their own in the south margin, so 64 wires climbed the
  channel. The tie cells that synthesis shares are now kept (``SKIP_REPAIR_TIE_FANOUT``).
* 3 came from two SRAMs of neighbouring pairs 10 nm apart, whose M1 to M3 obstructions break the
  spacing rule. The move above is now at least 24 nm.

The next detailed route ended with no violation, in 51 s on 8 threads. A later build of the same
floorplan, after the stitcher changed, left a short and two spacing faults at the west pins of
bank 7, an unmirrored SRAM whose edge stood 12 nm past an M5 track. The unmirrored SRAMs now move
west so that their edge stands 22 nm past a track, the mirror image of bank 4's clean edge, and the
detailed route of the final layout ends with no violation.

SRAM clocks
-----------

The four-state run of the final netlists showed ``launch_valid`` unknown from about 1,000 cycles
after reset. The SRAMs of banks 6 and 7 had been hung on leaves behind a clock gate, because the
search for the nearest leaf walked up through the gates, so they missed writes whenever the gate
was closed. Sign-off's equivalence check of that layout found the same four clock pins::

  fail macros: 4 of 4464 macro inputs differ from the synthesised netlist:
    u_buffer.g_bank[7].u_sram.u_regfile/rclk, ... u_buffer.g_bank[6].u_sram.u_regfile/wclk

The search now stops at any cell but a buffer. Hung on an ungated leaf, banks 0 and 1 then loaded
it with 112 fF at a 230 ps slew, and that leaf's registers missed setup by 7.4 ps. Each SRAM now has
a BUFx6f at its clock pins, fed from the net of the nearest leaf buffer. Run 007's late SRAM clocks
came from the same leaves.

Port buffers
------------

A trial sign-off run found 33 scan outputs without a port buffer. The flow buffers no port under
case analysis, and ``test_mode`` holds the gates in front of the tiles' chain outputs at 0 in
``func``. A first fix in the ECO put a buffer on every output that logic drives: its filter took
the hold-buffer masters (``HB*``) that repair had given the flow's own port buffers for logic, so it
added 134 buffers, and sign-off then found 28 slews over 320 ps at their inputs, 266 nets without
complete parasitics and power stopped on the bracketed names. The stitcher now puts a BUFx2 at each
of the 40 ports of the tiles' chains after global placement, so placement repair and the router
treat them as any other net. Its first version left each gate on a net named like its port, which
the written netlist takes for the port itself, and sign-off's structure check found 40 loops and 40
ports driven twice. Each gate now moves to a net of its own.

ECO
---

The ECO first repairs slews and loads with ``scan_en`` and ``test_mode`` free, keeping 30% of the
limit in hand. Under case analysis their nets are left out of every repair after the tree, and a
sign-off run found 15 scan-enable pins at up to 390 ps against the limit of 320 ps, on nets that our
extraction kept under it. The repair resized 13 cells and added 10 buffers. The ECO then runs setup
and hold repair at both corners on the extracted wires, hold again with ``scan_en`` free, and routes
the changes. It first stopped on ``DPL-0050``, because its filler list
had no SLVT fillers. On the final layout it added 741 hold buffers with ``scan_en`` at 0 and 79 with
it free, took hold at FF from +5.4 to +10.4 ps with setup at SS at +17.3 ps, and its detailed route
left no violation.

Figures
-------

Slack is the worst at each corner, from our own timer on each stage's database. The clock tree
and global route columns use estimated and global-route wires, the others extracted wires.

==================  ==========  ==========  ============  ==========  ==========
figure              placed      tree        global route  routed      final
==================  ==========  ==========  ============  ==========  ==========
setup at SS (ps)    +0.4        +17.7       +10.7         +17.1       +17.3
hold at SS (ps)     +18.3       +26.4       +26.2         +16.9       +29.2
hold at FF (ps)                 +9.4        +6.1          +5.4        +10.4
hold at FF, shift               +9.4        +6.1          +5.4        +10.4
cells               82,438      86,058      91,186        91,186      92,006
SLVT / RVT          22.9/39.5%  21.2/44.4%  21.0/45.3%    21.0/45.3%  20.8/45.8%
==================  ==========  ==========  ============  ==========  ==========

Clock arrivals at the final layout, midway between early and late:

==========================  ================  ================
pins                        SS (ps)           FF (ps)
==========================  ================  ================
centre registers (6,255)    524.8 to 555.5    288.8 to 313.3
centre registers, mean      539.9             301.6
tile clock pins (8)         348.3 to 365.8    197.6 to 210.0
SRAM clock pins (8 SRAMs)   491.4 to 587.7    275.5 to 324.1
==========================  ================  ================

Own checks on this layout: ``make scan-shift-top`` shifts all 48 chains of the final netlist
(958 cycles, 0 failed), ``make four-state-final`` passes on the final netlists of both levels, and
``make check-vt-top`` reads SLVT 20.8% and RVT 45.8%. Each refuses its bad input.

Open
----

* This layout was built once. A second build at the same thread counts, to see that it repeats,
  was not made.
* The tree is the tree builder's, with the tiles' insertion delay taken from their views, not the
  plan's unloaded trunk and equal branches. The tile pins are within 28 ps of each other at SS.
* The channel mouth between T0 and T1 still reads 126% of what detailed routing can fill at global
  route, although it now routes clean.
