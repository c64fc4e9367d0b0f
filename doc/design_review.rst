Design review
=============

The plan was reviewed before any design work, again later from the requirements alone, and a
third time after the size plan, the outline, the power grid and the clock structure changed at
and after RTL freeze. The plan of release 2.0, the shared products of the Jones tracker, was
reviewed from the requirements and the plan alone before its layout, and so was the plan of the
spare cells of release 2.1. Each row gives the failing case that the review worked through, its
severity, what changed and the test or run that covers it. Rows R1 to R12 come from the first
review, S1 to S4 from the second, S5 to S7 from the third, T1 to T5 from the review of release
2.0 and U1 to U5 from the review of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A loop walking the offset down one sample at a time from 48 to 20 needs two unread
       words in one cycle at 32 to 31, and a corrupted word leaves valid. An override jump of
       two or more words fails the same way.
     - high
     - Every word reads one entry, the same in all SRAMs, for the word the current offset
       needs, and keeps the entry before it in ``prev``. Any change of offset is a
       realignment in which one word leaves invalid, so no change needs an extra read. The
       loop steps only during acquisition (S1).
     - Bench runs ``offsets`` (jumps both ways) and ``loop`` (monotone walks), bit-exact against
       the model
   * - R2
     - At offset 5 the first valid word after reset takes lanes 0 to 4 from an entry never
       written, and 160 bits of X reach the loop and ``out_valid``.
     - high
     - A word is valid only when ``cur`` and, for a nonzero lane shift, ``prev`` were valid.
       The flag array is reset with the compute domain.
     - Bench run ``offsets`` with ``in_valid`` gaps at offsets 0 and 5; four-state simulation
       after reset on the RTL, the synthesized netlist and the final netlists of both levels
   * - R3
     - Two AHB writes on consecutive ``hclk`` cycles change the bank while the compute side
       captures it. After an even number of writes a compute reset reloads nothing.
     - high
     - Shadows, a bank held from its copy to its acknowledge, and a forced transfer after
       either reset.
     - Bench runs ``ahb`` (back-to-back writes) and ``reset_transfer`` (each reset in each cycle
       of a transfer)
   * - R4
     - A write in the first cycle after ``hresetn`` rises completes with OKAY while a
       synchronizer still holds the slave in reset, and is lost.
     - medium
     - The fabric domain uses ``hresetn`` directly and synchronizes it only into the compute
       domain.
     - Bench run ``reset_transfer``, an access in the first cycle after each reset
   * - R5
     - The only ASAP7 flop with an asynchronous reset has no scan form.
     - medium
     - Every reset is synchronous, synchronizers are plain flops, and internal resets are
       held inactive in ``test_mode``.
     - Scan shift simulation through every chain of both levels, on the final netlists: the
       tile's five and the top's 48
   * - R6
     - The carrier budget left out the wait for the next fourth-cycle update and timed three
       CORDIC iterations in one cycle, which do not fit at SS.
     - high
     - Two iterations a cycle, twelve in all, and the wait counted: 19 of 20 cycles.
     - Bench run ``carrier`` at every update phase; placed timing of the CORDIC
   * - R7
     - Every estimate is taken ahead of the buffer, so the offset changes none of them and
       the loop gradient is always zero.
     - medium
     - A second correlator on lane 0 of the launched word, with the phase tile 0 gives it,
       measures the residual after the folded coefficients.
     - Bench run ``loop``, acquisition from below and from above
   * - R8
     - A common phase and a retarder give the same averaged tone, but leave Y rotated by
       different angles.
     - high
     - No unit added. The specification states the Y phase offset of the converged tracker.
     - Bench run ``retarder`` against the model's tracker state
   * - R9
     - The west pins and the AHB bus had no room beside tile T0, and the 513 output ports had
       no rows for their buffers.
     - high
     - A west region of about 10 um, a south margin of 8 to 10 um and a north strip of rows
       with taps of our own.
     - Floorplan checks of both levels; the top's electrical check is not run yet
   * - R10
     - "52% at the top" did not say what is counted.
     - medium
     - Every standard cell of the macro, the tiles' included, and the SRAMs, over the core
       area. Our script reports it beside sign-off's figure.
     - Floorplan check in CI
   * - R11
     - The SRAM Liberty's clock power adds about 5.7 mW to the 2 mW assumed for each SRAM.
     - medium
     - The power run reads a copy of the SRAM Liberty without power groups.
     - Power and IR-drop checks of the top's first full pass, not run yet
   * - R12
     - A tile of 45,000 cells passes the size check set at 1.5 times 34,700.
     - medium
     - None. The ceiling is deliberate. The count is held by the sizing parameter and
       recorded at every synthesis.
     - Run table, cell count at each synthesis
   * - S1
     - A loop step with ``out_valid`` high drops or repeats two samples, and the FEC decoder
       loses its codeword boundary. A sign-driven loop keeps stepping around its optimum.
     - high
     - The loop steps only during acquisition and then holds the offset until an ``ACQUIRE``
       command or a reset. A word leaves valid only if it was read while the domain was not
       acquiring, so no word read with an offset of the acquisition, the last step's
       included, leaves valid.
     - Bench runs ``loop`` and ``workload``, ``out_valid`` against the model in every cycle,
       and the end of ``loop``, in which every valid word after an acquisition must come from
       the held ``D``
   * - S2
     - With ``W11`` held real and positive, a polarization passing through a full swap traps
       the tracker at ``W11 = 0`` with 70% of the tone left in Y.
     - high
     - ``W11`` is complex. Each LMS step is an SU(2) rotation from ``vx * conj(vy)``
       followed by a Newton normalization, with no sign or phase constraint. The rotation is
       small for ``MU_SHIFT`` 15 and above, the supported range.
     - Bench run ``workload``, whose rotation passes a full swap and whose tracker must then
       still follow the channel
   * - S3
     - From an odd offset a falling loop needs two new rows of one SRAM in one cycle, and a
       wrong sample leaves valid by the third crossing.
     - high
     - Not applicable to the built buffer: all SRAMs read one entry for the current offset,
       and offset changes realign with one invalid word. Overrides accept every offset.
     - Bench runs ``offsets`` (odd offsets and jumps) and ``loop``
   * - S4
     - A compute reset clears ``ack``, which the fabric side takes as the acknowledge of a
       write made in the same window, and a mixed bank is applied later.
     - high
     - The compute reset is synchronized into the fabric domain. While it is seen, ``req``
       is held at 0, the bank is held and the acknowledge is ignored. A forced transfer
       follows.
     - Bench run ``reset_transfer``, compute reset at each cycle of a transfer
   * - S5
     - The supply model placed 16 um bumps of opposite rails 2.4 um apart, and two of them
       reached past the die, so it could not be built. The drop holds only for a dense feed: a
       trial drop analysis of run 009's layout with the new mesh read 1.18% on VDD with every
       group, 1.49% with every second (43.2 um), 2.49% with every fourth and 5.73% with every
       eighth.
     - medium
     - The model is now groups of feed points of the chip's grid on the M9 straps. The
       specification and the integration notes require at least the least feed, every group
       over the centre block and every second group of each row elsewhere, at fixed positions,
       in both rows. More feed points can only lower the drop.
     - Sign-off's drop check with every group in ``make signoff``, and the ``least-feed`` step
       of ``make signoff``, which runs sign-off's drop check with the least feed
       (``signoff/pdm_top_sparse_feed.toml``) and fails over 2%
   * - S6
     - The top's floorplan check bounded only the blended utilization, where a point is
       535 um2. The top's own cells could grow by a tenth, filling the centre past 78%, and the
       check still passed.
     - medium
     - The check also holds the top's own cells over the area that the tiles and SRAMs leave,
       and the count with solid tiles, within 3 points of their floorplan values at RTL freeze.
     - ``check-floorplan-top``, and its bad input with a tenth more cells of the top's own
   * - S7
     - A tile at the size ceiling of 28,050 cells needs 119% of its core, and the top's own
       logic at 139,950 cells 97% of the area left by the tiles and SRAMs. No netlist that fits
       the fixed outline can fail the size check.
     - low
     - None in the limits, which stay as set. The specification names the utilization bars of
       the floorplan checks as the guard against growth.
     - Floorplan checks of both levels in CI and in ``make signoff``
   * - T1
     - The fold was the top's worst path in run 009 at +27.1 ps, and the pair trees of the shared
       array add a level of 3:2 compressors to it, so the plan's own figures put it below zero
       at SS. The plan named no fallback that keeps the edges.
     - high
     - The fold's pairs are registered as a carry row and a sum row at the fold's ``u + 10`` and
       added in the cycle of the launch register, ahead of the rounding. With the addition in the
       fold's own cycle, placement read -154 ps on the fold before repair (run 022).
     - Placement and final timing of run 022, sign-off's slack check; bench runs bit-exact
       against the model
   * - T2
     - Three paths are new and not budgeted: the digits taken at ``u + 1`` are recoded behind
       the normalization of the LMS result, and multiplexers end the averaging step and the
       saturation of ``beta``.
     - medium
     - The digits of an LMS result are recoded from its product beside the range check.
       Placement still read -166 ps on that path before repair, as 1.2 read -160 ps on its
       tracker, and +4.4 ps after repair and Vt recovery. The routed top reads +42.7 ps at SS.
     - Placement and final timing of run 022, sign-off's slack check
   * - T3
     - About 9,800 fewer cells take the top's own cells over the area left by the tiles and
       SRAMs from 45.7% to about 39%, outside the floorplan check's band of 3 points.
     - medium
     - The outline stays. The check takes its reference figures from the 2.0 floorplan (50.1%,
       76.0% with solid tiles and 39.0%), and the README gives 2.0's utilization beside 1.2's
       with the reason. The bands of 3 points still guard against growth.
     - ``check-floorplan-top`` and its bad input with a tenth more cells of the top's own
   * - T4
     - The size goal of 60,000 cells lies below the plan's estimate from the product counts.
     - low
     - None. The goal is the bar that the requirements set for 2.0, which is lower than the
       estimate. The estimate counts products only, and the synthesized top has 58,767 cells
       (run 022), since 1.2 formed adders beside the products that go.
     - Sign-off's goals check
   * - T5
     - After a reset the array makes folds and rotations for updates that never started, with
       operands that the reset does not clear. The plan did not say what keeps them out.
     - low
     - The specification states that every register that takes a result of the array is enabled
       by the stage bits of its update, which the reset clears. The first ``(a, b)`` write falls
       at edge 8 at the earliest and the first coefficients at edge 13.
     - Bench runs ``reset_transfer``, ``reset_traffic`` and ``test_mode``, bit-exact against the
       model, and four-state simulation of the RTL and of the final netlists
   * - U1
     - The plan put one north cluster over each third of the strip, so a port could lie 95 um from
       its cluster, and any fix there adds 300 to 400 ps at SS. A held output would need a clock
       leaf at least 83 um away, 12.7 fF that moves every sink of that leaf by up to 21 ps. The
       plan bounded the distance to a cluster only in the tile.
     - high
     - A reach of 30 um in the tile and 40 um at the top bounds the distance from every flop to
       its nearest cluster, and the flow adds clusters at the farthest flop until it holds. Held
       or gated outputs are made in the tiles' clusters on the output rounding, within the tile's
       reach. The north strip keeps three clusters, because a trial with one over each tile's
       ports crowded the port buffers and needed more SLVT than the cap at placement (run 025).
     - ``check-spares-tile`` and ``check-spares-top`` on the final DEFs, with their reach items
   * - U2
     - The rule for a used spare flop named the nearest leaf of its domain and the nearest chain.
       That can be a gated leaf, on which the register loads only while the gate is on, or a chain
       of the other clock, which breaks the rule that chains stay within one domain.
     - high
     - The flop joins a leaf that no clock gate drives, or a gated leaf whose enable covers every
       cycle in which it must load, and a chain of its own domain that then does not end on a
       synchronizer's first stage. Its chain neighbour sits on the same or an adjacent leaf,
       since hold at FF leaves 23 ps for their skew.
     - Specification (Spare cells, Connection). No fix uses a spare in 2.1, so the rule is first
       exercised by the metal-only release, with scan shift and sign-off on its layout
   * - U3
     - The plan gave no setup slack that a fix needs. At the reach of 30 um a fix adds 96 to
       131 ps at SS, and at 40 um 128 to 169 ps.
     - medium
     - The specification gives the added delay at the reach of each level for each class and the
       slack that a fix needs, about 130 ps in the tile and 170 ps at the top.
     - Specification (Spare cells, Reach), from the kit's Liberty tables and wire RC
   * - U4
     - The plan raised the floorplan check's reference figures by the spares' area, which would
       relax a frozen bar, and gave 0.10 points where the top's own spares add 0.25 points to its
       own cells over the area that the tiles and SRAMs leave.
     - medium
     - The top's floorplan figures are taken at the floorplan, before any spare exists, so only
       the blended figure moves, by the tiles' spares in the placed tile that the check reads,
       and its reference is taken again with that reason. The tile's reference counts the
       synthesized cells and stays at 58%. The specification gives the spares' share of each
       figure.
     - ``check-floorplan-tile`` and ``check-floorplan-top`` with their bad inputs
   * - U5
     - A multiplexer built as an AOI22 needs two inverters, one for the select's complement and
       one at the output, so the four inverters of a cluster built only two multiplexers, or the
       two-bit register alone.
     - low
     - A cluster carries six inverters. The two-bit register takes three of them and two
       multiplexers four, which leaves two for a decode term or an inversion in either case.
     - ``check-spares-tile`` and ``check-spares-top``, which count each cluster's cells against
       the plan
