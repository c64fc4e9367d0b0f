Top power grid sized for the drop
=================================

Run 009 left the top's static drop at 2.69% on VDD and 2.77% on VSS against its share of 2%.
The drop map of that run (``runs/images/drop_009_VDD.png`` and ``drop_009_VSS.png``, drawn by
``scripts/drop_map.py`` from sign-off's ``ir/NET.voltage.csv``, 0 to 3% from blue to red, grey
where the top has no cells) shows the centre block at 1.5 to 2% and the worst spot in the south
margin under the SRAMs, at (282, 4) um on VDD and (272, 4) um on VSS. The tiles and the west and
east ends stay under 1%.

.. image:: images/drop_009_VDD.png
   :alt: Static drop on VDD, run 009

Cause
-----

We re-ran sign-off's drop analysis on run 009's routed layout with the resistance of M8, M9 and
the V7 and V8 cuts set near zero. The drop fell from 2.69% to 0.91%, so two thirds of it lay in the
mesh above M7. That mesh had straps of 1.6 um at a pitch of 21.6 um on each rail, 7.4% of each layer,
and M9 at 0.4 ohm a square carried the current of each bump over 20 to 50 um of strap. The current
of each region at the workload, from run 009's instance power and the final DEF, is in the
specification (Power grid): the centre block and its SRAMs draw 40.8 mW over about 15,000 um2, the
most of any region.

Fix
---

M8 and M9 carry no signals, so their straps were widened and packed without cost to routing:

* straps of 2.0 um, the deck's widest (M8.W.5, M9.W.5), at the wide-metal spacing of 1.0 um
  (M8.S.8, M9.S.8);
* a pitch of 7.2 um, which divides the bumps' pitch of 21.6 um, so every feed point of the supply
  model stays on a strap of its own rail without moving (``signoff/pdm_top.toml``, unchanged points);
* a via array at every crossing of M7 and M8 and of M8 and M9, so the current reaches the south
  margin under the SRAMs through M7 every 10.8 um.

Each layer now has 28% of its area on each rail, 3.75 times the conductance. The same grid
rebuilt on run 009's routed layout read 1.18% on VDD and 1.30% on VSS, which led to the change.

Run
---

Run 010 took run 008's synthesized netlist through the whole top flow with the new grid (floorplan
to GDS), then ran sign-off's ``grid``, ``routing``, ``ir`` and ``drc`` checks on it.

==============================  ====================  ====================
figure                          run 008 / 009         run 010
==============================  ====================  ====================
static drop, VDD                2.69%                 1.05%
static drop, VSS                2.77%                 1.16%
worst spot                      (282, 4) um, VDD      (308, 4) um, VSS
power at the workload           128.0 mW              127 mW
setup at SS, own timer, final   +17.3 ps              +5.1 ps
hold at FF, both modes, final   +10.4 ps              +11.3 ps
cells, final                    92,006                92,010
SLVT / RVT                      20.8 / 45.8%          20.7 / 44.2%
router violations               0                     0
sign-off grid, routing, drc     pass                  pass
stock DRC markers, not judged   74,983                107,244
==============================  ====================  ====================

.. image:: images/drop_010_VSS.png
   :alt: Static drop on VSS, run 010

The stock markers, which sign-off leaves unjudged because stock blocks break the same 15 rules,
grew with the number of V7 and V8 cuts. The setup figure moved from +17.3 to +5.1 ps on different
endpoints (the tracker's ``y_re_sum`` and the carrier's ``tone_im`` instead of the tracker's
``gain``), from a placement that started from a different grid. Run 009's sign-off read 9.4 ps more
setup slack than our own timer.

Not run
-------

The other sign-off checks were not run on this layout, since the next pass rebuilds both levels
from the checkout with ``make signoff``.
