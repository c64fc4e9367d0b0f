Release 1.2 ECO: make signoff from an empty build
=================================================

Run 018 is one ``make signoff`` from a clean checkout of commit a8c354c with an empty ``build/``.
It rebuilt the tile and the 1.1 top, compared them with run 015's checksums
(``runs/015-final.sha256``), applied the drift alarm's ECO to the 1.1 top's final database and
judged the tile and ``pdm_top_eco``. It took 120 minutes and ended MAKE SIGNOFF PASSED, with the one open check below listed in ``signoff/pending``.

The rebuild
-----------

Both levels rebuilt byte for byte. The tile took 2 minutes and the 1.1 top 12 minutes, and the
final DEF and netlist of each matched run 015's::

    build/pdm_top/final/pdm_top.def: OK
    build/pdm_top/final/pdm_top.v: OK

So the 1.1 top's own sign-off was left out, as ``make signoff`` allows for a byte-identical
database. The tile's sign-off ran and passed (27 checks).

The ECO
-------

The patch stage compares the 1.1 and patched synthesized netlists by simulation from shared random
leaves and finds 51 new registers, one register whose next state changes (the shadows' change
mark) and 17 output bits (``hrdata[15:0]`` and ``hrdata[20]``), which it checks against the RTL
patch. Their cones, 358 gates, go into the routed 1.1 top, the 67 cells that then drive nothing
are removed, and the new flops join the nearest scan chain of their clock and its nearest clock
leaf. Placement uses free sites only, with every 1.1 cell locked: 1,856 fillers made room and 252
new ones close the gaps. Then repair and incremental routing::

    patch: 409 cells added, 67 removed, 1728 fillers removed, 624 nets with changed pins
    before: worst slack max -385.4 (SS, the alarm's comparator into u_loops.u_delay_loop.drift)
    after:  worst slack max 5.0, worst slack min 10.7 (the router's extraction)
    repair: 440 new cells in all, 0 start cells resized
    antenna violations: 0

The alarm's path from the residual register through the 17-bit magnitude and the comparator into
its flag was 385 ps short on the patched placement, because the cones' cells stand where free sites
were and their nets had no wires yet. Repair at high effort sized one new cell and added 25
buffers, which closed it. The stage took 5.5 minutes.

Sign-off of pdm_top_eco
-----------------------

The tile's and the ECO's sign-off runs, with ``--record``, end::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpts of the ECO's run::

    PASS  equiv        6 of 6 items passed, 256 s
    PASS  frozen       6 of 6 items passed, 348 s
    PASS  crossings    9 of 9 items passed, 1939 s
    PASS  slack        36 of 36 items passed, 2236 s
    PASS  mutants      2 of 2 items passed, 5169 s
    PASS  goals        6 of 6 items passed, 0 s

The frozen check finds no change in ports, pins, pin order, outline or the placement of any 1.1
cell beyond the 67 removed cells that its except list names, and gives 440 cells added, 67
removed, none resized or moved and 901 nets rerouted (the ECO's own list counts 835, without the
nets whose wires the router moved). The goals of 600, 300 and 1,500 hold. Equiv reads the 1.1
netlist with the patch as its synthesized netlist; rtl holds the final netlist against the
patched RTL, with 1,063 of 24,481 compare points on 20,000 random cycles. DRC ran on 116 of the
580 windows and found nothing beyond 107,496 markers in the 15 rules that stock blocks break. The
record wrote 16 figures of ``pdm_top-eco`` into ``runs/signoff.csv``. The tile's figures were
those already recorded.

==============================  ==================  ==================
figure                          1.1 (run 015)       1.2 (run 018)
==============================  ==================  ==================
cells of the top                92,067              92,440
cells added / removed           none                440 / 67
cells resized / moved           none                0 / 0
nets rerouted                   none                901
setup at SS / hold at FF        +14.1 / +10.8 ps    +14.1 / +10.7 ps
Vt mix SLVT / RVT               20.7% / 44.2%       20.7% / 44.3%
static drop VDD / VSS           1.05% / 1.16%       1.05% / 1.16%
power at the workload           127.4 mW            127.5 mW
==============================  ==================  ==================

Own checks
----------

Every own check ran on the ECO's layout. The summary of ``make signoff``::

    tile-gds           pass                                112 s
    tile-views         pass                                 26 s
    top-gds            pass                                704 s
    sram-power         pass                                  0 s
    frozen-signoff     left out: the rebuilt 1.1 top is byte-identical to run 015's
    eco                pass                                330 s
    tile-signoff       pass                               1304 s  SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    tile-floorplan     pass                                  2 s
    tile-vt            pass                                  1 s
    tile-scan-shift    pass                                  2 s
    top-floorplan      pass                                  4 s
    top-vt             pass                                  1 s
    top-scan-shift     pass                                 10 s
    four-state         pass                                  7 s
    eco-equiv          pass                                  7 s
    eco-equiv-rtl      open, listed as eco-equiv-rtl         4 s
    top-signoff        pass                               5189 s  SIGNOFF PASS pdm_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    top-clock          pass                                 21 s
    flat-timing        pass                                 47 s
    views              pass                                 58 s
    check-views        pass                                 19 s
    mutant-proof       pass                                106 s
    mutant-sweep       pass                                  1 s
    mutant-tone-proof  pass                                302 s

The scan shift passed all 48 chains in 971 cycles, with chains 43, 44 and 47 now 907, 899 and 217
flops long. Flat timing of the whole macro reads +14.1 ps of setup at SS in ``func`` and +10.7 ps
of hold at FF in both modes. The clock report reads a tile-pin spread of 13.9 ps at SS and 12.0
ps at FF (bar 25 ps), 15.2 ps of skew at the ``clk`` port registers, and a worst register clock
slew of 46.8 ps at SS, at ``u_transfer.bank_drift_limit[2]``, against 38.3 ps in 1.1 and the bar of
60 ps. The 1.2 views agree with flat timing within 3.8 ps at every port. ``make eco-equiv`` proves
the final netlist equal to the 1.1 netlist with the same patch (31,025 compare points, 7 s).

The step ``eco-equiv-rtl`` ended at once in this run: a line continuation in its make rule put a
space ahead of the stages folder, so the proof never started, and ``make signoff`` took the
failure as the listed open item. Commit ee40d35 mends the rule. The proof then ran alone on the
same final netlist (byte-identical in the working build) and ended inconclusive after its budget of 1800 s, with 922 compare points undecided.
The tool also reported 452 points where registers paired by name or behaviour differed in its
own simulation runs, with no port showing a difference. With the same settings and the 1.1
synthesis's stages, the 1.1 top's final netlist proves equal to the 1.1 RTL in about a minute (a
trial beside this run), so the undecided points come from the ECO's mix of two syntheses'
structure. The check stays open in ``signoff/pending`` (``eco-equiv-rtl``).

Left open
---------

* ``eco-equiv-rtl`` as above. The chain from the final netlist to the patched RTL rests on the
  proof against the 1.1 netlist with the patch, that netlist's agreement with the patched
  synthesis at all 11,603 endpoints over 16,384 random patterns, and sign-off's rtl check.
* The alarm's most negative residual cannot be reached from the ports, and rests on the
  specification and the reference model.
* The 1.1 top's own sign-off did not run, since its databases are byte-identical to run 015's,
  which release 1.1 signed off..
