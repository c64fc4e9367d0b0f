Top sign-off
============

We ran ``make signoff-top SIGNOFF_ARGS=--record`` on the final layout of run 008, with ``-j 4``
and ``patience = 4``: both modes at SS, TT and FF, power at the sustained workload with each SRAM at
2 mW alone (review item R11), static IR drop, the decks and the tile's own run for the levels check.
The configuration adds the crossings, the structure allowances, the power run and the supply
sources for this run. Two trial runs on earlier layouts found the faults that run 008 describes:
the SRAM clocks behind a clock gate (equivalence), the unbuffered scan outputs (electrical), the
port-named nets (structure) and the scan-enable slews (electrical).

Checks
------

The run ended ``SIGNOFF OPEN pdm_top (not signed off): 27 passed; open: size, ir`` after 80
minutes. From ``build/pdm_top/signoff.log``::

  PASS  lock, placement, design, structure, grid, crossings, lvs, macros, equiv, electrical,
        parasitics, slack, corners, coverage, rtl, power, routing, bench, clocks, exceptions,
        constrained, sdc, gatesim, mutants, drc, levels, goals
  OPEN  size, ir
  N/A   rebuilt, frozen, antenna, faults, record (16 figures written to runs/signoff.csv)

Notes that bound these passes:

* drc ran the kit's deck on 116 of the die's 580 windows, as sign-off draws them, and left 74,983
  markers in 15 rules that stock blocks break too unjudged. The SRAMs are black boxes there.
* rtl proved the final netlist against the RTL except 1,062 of 24,328 compare points, which rest on
  20,000 random cycles, in the aligner's products among others.
* power counts each tile with the 9.383 mW of its own run and each SRAM with the 2 mW of the limits:
  128.0 mW in all, 91.3 mW of it in the macros, at the workload.
* mutants caught 30 of 30 and 19 of 20; the survivor is number 96, as before.
* Clock figures: skew 31.2 ps, latency 554 ps, clock slew 30.6 ps, port skew 19.8 ps.

The two open checks are in ``signoff/pending``::

  OPEN  size  fail cells: 69463 cells (at most 38100), buffers and ties aside; 25400 planned
  OPEN  ir    fail drop/VDD: 2.6909 % (at most 2), 18.8 mV at rebuffer4115 (282.447, 4.86)
              fail drop/VSS: 2.7667 % (at most 2), 19.4 mV at clkbuf_leaf_119_clk (271.89, 4.59)

Timing
------

Worst slack from the run's own reports, in ps:

=======  ==========  ==========  ==========  ==========
mode     setup SS    setup FF    hold SS     hold FF
=======  ==========  ==========  ==========  ==========
func     +26.7       +231.1      +28.6       +10.3
shift    +264.1      +562.8      +28.6       +10.3
=======  ==========  ==========  ==========  ==========

Our own timer read +17.3 ps setup at SS and +10.4 ps hold at FF on the same layout (run 008).

IR drop
-------

The drop is worst in the south margin under the SRAMs, where the centre block's cells draw most
current. Binned by 50 um in x and 20 um in y, the largest VDD drop per bin is 4 to 10 mV over the
tiles and 12 to 19 mV in the centre (x from 200 to 350 um). The sources are the power sources of
the configuration: no bump map is given, so they stand for one bump on each M9 strap, VDD and VSS
alternating along two rows at a quarter and three quarters of the height. M9 is thin, and the
centre's current reaches its bump along up to 70 um of strap. Wider or denser M8 and M9 straps over
the centre, or the chip's own bump map, are the cures. Neither was tried in this pass.

Flat timing
-----------

``make flat-timing`` read the run's final netlist and parasitics, the tile's from its run 005, with
each tile copy's SPEF read under its own instance, at SS and FF in both modes. It passed::

  SS func setup  all  39316 ends  0 failing  +19.0  u_tile7/step[0]$_DFF_P_/QN -> u_tile7/base_phase[14]$_DFF_P_/D
                 top only            +27.1  u_loops.u_tracker.inv_b_re[7]$_DFF_P_/QN -> u_loops.u_carrier.c21_re[25]$_DFF_P_/D
                 top to tile         +56.4  u_launch.coef_load$_DFF_P_/QN -> u_tile7/base_phase[7]$_DFF_P_/D
  FF func hold   all  39353 ends  0 failing  +10.3  u_buffer.u_aligner.coarse[441]$_DFF_P_/QN -> u_buffer.prev[409]$_DFF_P_/SI
  SS shift setup all  39403 ends  0 failing +269.1
  FF shift hold  all  39396 ends  0 failing  +10.3

The registers on port paths, taken flat in ``func``, are clocked within these spreads:

=======  ============================  ============================
clock    SS, min to max (ps)           FF, min to max (ps)
=======  ============================  ============================
clk      533.4 to 570.8 (37.4)         291.8 to 324.8 (33.0)
hclk     307.8 to 333.8 (26.0)         176.3 to 196.3 (20.0)
=======  ============================  ============================

The SDC limits no clock slew, so no own check of clock slew was written; sign-off's clocks check
judges the edges.

Own checks
----------

On the same layout: ``make scan-shift-top`` (48 chains, 958 cycles, 0 failed),
``make four-state-final`` (0 failed) and ``make check-vt-top`` (SLVT 20.8%, RVT 45.8%) pass, and
each was seen to refuse its bad input on this layout. ``make check-floorplan-top`` on the final DEF
fails its utilization bar: 56.4% of the core against the plan's 52% within 3 points, which the plan
sets at the floorplan (52.7% there), after the tree, repair and hold buffers. Channels of 1.48 to
1.53 um, pin sides and orientations pass.
