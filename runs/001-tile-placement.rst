Tile from RTL to placement
==========================

We took ``pdm_tile`` through synthesis, the floorplan, the scan swap, the power grid, global
placement, scan stitching, repair and detailed placement with ``make place-tile``, then ran
``equiv-tile``, ``abstract-tile`` (slow corner) and ``check-floorplan-tile``. Timing is read at
the slow corner with the functional SDC, so its 5% early and late derates and the 28 ps setup
uncertainty are in every slack below. The clocks are still ideal.

Result
------

The placed tile meets 941 ps with 21 ps to spare and has no failing endpoint. Hold, with ideal
clocks, is met by 15 ps.

==========================  ===========  =========
figure                      synthesis    placed
==========================  ===========  =========
cells                       12,747       13,278
flops                       1,513        1,513
area (um2)                  1,722.9      1,902.0
utilization                 57.9%        60.1%
worst setup slack (ps)      +2           +21.0
RVT / LVT / SLVT cells      67 / 33 / 0  58 / 42 / 0
==========================  ===========  =========

The synthesis figures are the estimate that synthesis prints. Placed area counts the taps, and the
utilization of the synthesized column already holds the 110.3 um2 that the scan flops add. The
die is 38.988 x 89.910 um, with a core of 36.288 x 87.210 um.

Worst endpoints, from ``setup_ends.rpt``::

  g_lane[1].u_output.mixed_im[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  870.8  849.8   21.0 (MET)
  g_lane[1].u_output.mixed_im[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  873.1  850.4   22.6 (MET)
  g_lane[1].u_rotator.re_im[1][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.1  847.8   23.3 (MET)
  g_lane[0].u_rotator.ux_im[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  864.5  840.4   24.0 (MET)
  pass_coef_phase[3] (output)           572.0  547.2   24.8 (MET)

The worst path runs from ``g_lane[1].u_tone.tone_re_sin[0]`` through the tone subtraction into
``g_lane[1].u_output.mixed_im[24]``, a chain of full adders and majority gates. The rotator's
products (``matrix[22]`` and ``word[58]`` into ``re_im`` and ``im_im``) follow within 4 ps. The
slowest feed-through takes 97 ps of its 150 ps, from ``coef_phase[3]`` to ``pass_coef_phase[3]``.

The scan chains hold 303, 303, 303, 303 and 301 flops, all on ``clk``, and the floorplan check
passes every item. The netlist of synthesis is equivalent to the RTL with ``scan_en`` held at 0.

Bring-up faults
---------------

Two faults stopped the first placements inside the stitching step, and both are fixed in
``flow/pdm_tile/scan_stitch.tcl``.

* ``test_mode has no port buffer``. The flow puts no buffer on inputs under case analysis, so
  ``scan_en`` and ``test_mode`` reached their loads straight from the port. The stitching step now
  adds a port buffer to each and moves every load behind it. Repair then built a tree of 63 nets
  for ``scan_en``, with at most 43 scan enables on each.
* ``scan_out_buffer_0_net is not tied``. After the floorplan's tie repair a single tie cell drove
  several scan outputs on one net, so the first chain's gate took over all of them. Each scan
  output now gets a net and a buffer of its own, and the tie goes once nothing reads it.

Not checked
-----------

* The clock tree, routing and extraction are not run, so these slacks are placement estimates.
* The shift-mode SDC was read only by the early sign-off run below, never timed in the flow.
  Scan paths carry no hold repair yet, since the flow times the functional mode with
  ``scan_en`` at 0.
* An early sign-off run on this DEF passed ``constrained``, ``exceptions`` and the tap rule, and
  failed ``sdc`` only because the tile's limits give no ``[[timing.port]]`` entry for the reset,
  position and scan ports in ``func`` or for any port in ``shift``. It ran from a scratch copy of
  the configuration, because ``designs/pdm_tile.json`` did not exist yet.
