Release 2.1: spare cells in both levels
=======================================

Run 025 is the set of trial layouts that decided where the spare clusters go and what else the
flow needed around them. Every trial started from the 2.0 sources with the spare step of
``flow/common/spares.tcl`` and ran both levels from placement to the final database, or as far as
the stage that failed. The tile took its clusters without trouble in every trial. The top did not,
and the trials below show why.

Trials
------

=====  ===================================================  ============================================
trial  top's clusters                                       top's result
=====  ===================================================  ============================================
A      24 named, four inverters each, no keep-out           257 spacing faults after detailed routing,
                                                            in the pin channels of SRAM pairs 0/1 and
                                                            6/7 and at the mouth of the T0 to T1
                                                            channel; two clusters sat in pin channels
B      A with the SRAM block and the channel mouths kept    routed clean; +5.6 ps setup at SS after the
       out                                                  ECO, against +42.7 ps for 2.0
B2     B with the ECO's setup margin at 40 ps               +40.1 ps setup at SS, 22 um2 more cell area
C      after the review: six inverters, eight north         207 to 250 faults on M4 at the pins of the
       clusters, reach of 40 um (five added), keep-outs     outer SRAMs, bank 0 east and bank 7 west
       5 um above the SRAMs, double spacing off the clock
       nets in the SRAM block
D1     B rebuilt                                            routed clean
D2     B with six inverters                                 routed clean
D3     B with eight north clusters                          placement needed 24.9% SLVT, over the cap
                                                            of 23% of the placement step
D4     B with the reach of 40 um                            257 faults at the outer SRAMs' pins; one
                                                            added cluster sat in the south margin under
                                                            the SRAM block
F      six inverters, three north clusters, reach of        routed clean; +33.8 ps setup at SS and
       40 um, the keep-out of the SRAM block reaching the   +10.3 ps hold at FF in the flow's reports,
       core's south edge                                    but 127.59 mW at the workload
G      F, with the top synthesized against the view of      241 faults at the outer SRAMs' pins
       the tile without spares
G2     G, with M5 and V4 blocked over the first 0.2 um      routed clean; +39.7 ps setup at SS and
       inside each SRAM's pin edge                          +12.1 ps hold at FF in the flow's reports
=====  ===================================================  ============================================

In trial A the clusters took the median of their unit's flops, and the delay buffer's and the
launch registers' medians lie in the SRAM block. The keep-outs of trial B move them above it or
beside it.

In trial B the routed top read -8.9 ps at SS before the ECO. The worst path ran from the launch
register to T0, and after the ECO the worst were the tracker's paths from the array to
``a1_im``, with its 200 worst endpoints 15 to 35 ps below 2.0's. The tree's insertion delay was
55 ps shorter than 2.0's and its gated branches sat earlier against their launching flops. No
single cause in the paths explained it, since the top's synthesis, placement and tree all differ
from 2.0's. The ECO's margin of 40 ps took the routed top to +40.1 ps for 22 um2 of cells.

Trial C is the plan after its review (rows U1 to U5). Detailed routing closed to some 70 faults
and ended at 207 to 250, all on M4 at the pin edges of the outer SRAMs, where the pins sit 0.048 um
from the ends of the SRAMs' own supply stripes. On the same global route no seed of the router, no
higher effort, no routing of the SRAM nets first, no cut of routing capacity along those pin edges
and no second detailed route cleared them, and neither did keep-outs 5 um above the SRAMs or the
tree's nets in the SRAM block without double spacing. Global routing reported no overflow there.

Trials D1 to D4 took B's clusters and changed one thing each. The inverters did not matter. Eight
north clusters crowded the 2.2 um north strip, where every output port has its buffer, and the
placed top then needed more SLVT than the cap of the placement step. The reach's added clusters
brought the faults back. One of them sat in the south margin under the SRAM block, where the input
bus climbs into the feeder rows, so trial F kept the SRAM block's column clear down to the core's
edge. With three north clusters it routed clean.

Sign-off's power check on trial F (``--only power``) read 9.33 mW for the tile, against 9.38 mW
in 2.0, and 52.93 mW for the top's own cells and the SRAMs, against 52.18 mW, so the macro would
draw 127.59 mW, over the goal of 127.4 mW. The top's netlist was not 2.0's: synthesis timed it
against the views of the tile with its spares, whose port arcs had moved by a few ps, and built 588
cells more, and the routed top had 2,600 cells more than 2.0's. Giving slack back to power in the
ECO, at recovery margins of 10 to 35 ps, was taken back each time, since it left endpoints under
the margin. Trial G synthesizes the top against the slow view of the tile without spares, which is
release 2.0's tile. That view equals 2.0's byte for byte, and so does the top's netlist.

Trial G left 241 faults at the outer SRAMs' pins again. In the failing routes the way into a pin
came down from M5 over the SRAM, through a via just inside its edge whose M4 end then met the end
of the SRAM's own supply stripe, 48 nm further in. The routes of 2.0 and of the trials that closed
came from a via outside the SRAM. With M5 and V4 blocked over the first 0.2 um inside each SRAM's
pin edge, detailed routing of trial G's global route closed with no fault, and trial G2 is the
flow with that block before detailed routing. Trial G2 is the flow of release 2.1, which runs 026
and 027 build from an empty folder.

Figures
-------

From the flow's reports of trial G2 and of 2.0's build (run 023):

=======================================  =================  =================
figure                                   2.0 (run 023)      trial G2
=======================================  =================  =================
top's own cells, synthesized             58,767             58,767, the same
                                                            netlist
top cells, final layout                  78,571             75,033
top setup at SS, placed                  +4.4 ps            +11.2 ps
top setup at SS, before the ECO          +42.6 ps           +34.8 ps
top setup at SS, final                   +42.7 ps           +39.7 ps
top hold at FF, final                    +11.1 ps           +12.1 ps
top SLVT / RVT                           20.8% / 44.2%      20.8% / 46.0%
tile setup at SS, placed                 +7.6 ps            +9.7 ps
tile setup at SS / hold at FF, final     +3.7 / +3.0 ps     +7.3 / +2.1 ps
tile RVT                                 61.3%              60.7%
spare clusters, tile / top               none               8 / 25
farthest flop from a cluster, tile       none               24.6 um, bar 30 um
farthest flop from a cluster, top        none               40.5 um, bar 41 um, and 63.6 um
                                                            inside the keep-outs, bar 70 um
=======================================  =================  =================

The placed figures are the flow's timing at SS after placement, with the scan flops and clock
gates in, the SDC's derates and uncertainty, and ideal clocks. The flow adds clusters for a reach
of 40 um at global placement. On the final layout two flops lie 40.5 um from a cluster, since
legalization and repair moved them, so the top's spare check holds the final layout to 41 um.

The top's floorplan figures are 2.0's but for the blended one: 50.4% with every cell of both levels
and the SRAMs, since the placed tile that the check reads holds its spares, 76.0% with solid tiles
and 39.0% for its own cells over the area that the tiles and SRAMs leave.

The tile's power is sign-off's check on trial F's tile (``--only power``), which is also trial G2's
tile. Nothing else of sign-off ran on the trials, and the figures of release 2.1 are run 027's.

Bench
-----

Sign-off's mutation run of the top (``--only mutants``) ran on the 2.0 RTL with the bench that adds
the LMS steps of ``lms_truncation`` to the ``rounding`` run. The draw is run 023's. Mutant 29 is
caught by ``rounding``, which fails at cycle 8,215 on a lane-2 sample one step off the model, and
the run catches 29 of 30 mutants over all modules (one proved equivalent, one set aside) and 19 of
20 in control logic. The survivors are mutant 11 (the tone amplitude's threshold, which the own
proof covers) and mutant 96. Sign-off's gate-level check passed every run on run 023's
synthesized and final netlists of both levels. The bench runs take 2.7 s at the top and 3.9 s at
the tile in all, against 40 s.
