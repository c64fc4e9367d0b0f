Sizing parameter and tile placement at COEF_WIDTH 11
====================================================

The specification sets ``COEF_WIDTH`` once, after the first synthesis, to the width whose cell
count comes nearest the plan of 26,000 cells a tile. We synthesized ``pdm_tile`` at every
accepted width with the RVT and LVT slow-corner libraries at 941 ps.

=============  =====================  ===================  ==========================
COEF_WIDTH     cells (registers)      cells, project flow  source
=============  =====================  ===================  ==========================
8              10,595 (1,373)                              unit synthesis
9              11,403 (1,443)                              unit synthesis
10             12,172 (1,513)         12,747               unit synthesis, run 001
11             12,926 (1,583)         13,716               unit synthesis, this run
=============  =====================  ===================  ==========================

The unit synthesis let registers merge, while the project flow keeps every register under its
RTL name, which adds about 5%. No width reaches the plan. Width 11 comes nearest, so
``COEF_WIDTH`` is 11 from this run on. The plan's 26,000 cells a tile is corrected to about
14,000 in the specification, and the remaining function needs no more cells. The width changes
neither throughput nor any latency.

All nine bench runs pass at width 11, bit-exact against the model.

Placement
---------

``make place-tile`` at width 11 gives 14,328 placed cells, 2,054.9 um2 and 60.2% utilization on
a core of 39.15 x 87.21 um. The worst setup slack at SS with 5% OCV and 28 ps of uncertainty is
+10.7 ps (ideal clocks), against +21 ps at width 10 in run 001. Hold is +16.3 ps. The cells are
62.5% RVT, 37.5% LVT and no SLVT.

The clock tree, routing and extraction have not run yet, so these slacks carry no clock skew or
extracted wire load.
