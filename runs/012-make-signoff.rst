make signoff from an empty build
================================

``make signoff`` ran once at commit eaa044a, in a fresh clone with ``build/`` linked to an empty
folder. It rebuilt the tile to GDS with its ECO and its views at SS, TT and FF, then the top to
GDS, ran the sign-off command on each level with ``--record`` and ran the project's own checks.
It took 109 minutes. Both levels end SIGNOFF PASS. Every own check passes but one: the clock
report reads 25.6 ps of spread at the tile clock pins at SS, against its bar of 25 ps, so the
target ended MAKE SIGNOFF FAILED. The miss now stands in ``signoff/pending`` under ``clock-top``.

From ``build/make-signoff/summary.txt``::

    tile-gds           pass                                119 s
    tile-views         pass                                 25 s
    top-gds            pass                                751 s
    sram-power         pass                                  1 s
    tile-signoff       pass                               1160 s  SIGNOFF PASS pdm_tile: 27 passed; ...
    tile-floorplan     pass                                  3 s
    tile-vt            pass                                  0 s
    tile-scan-shift    pass                                  2 s
    top-floorplan      pass                                  4 s
    top-vt             pass                                  4 s
    top-scan-shift     pass                                 10 s
    four-state         pass                                  4 s
    top-signoff        pass                               4958 s  SIGNOFF PASS pdm_top: 29 passed; ...
    top-clock          FAIL                                 21 s
    flat-timing        pass                                 42 s
    views              pass                                 42 s
    check-views        pass                                 17 s
    mutant-proof       pass                                102 s

The tile's final DEF is the same file as run 005's, byte for byte, and the top's final DEF the
same as run 010's. The synthesized top is the same netlist as before the Booth clean-up.

Sign-off
--------

==================================  ==================  ==================
figure                              pdm_tile            pdm_top
==================================  ==================  ==================
verdict                             PASS, 27 checks     PASS, 29 checks
setup slack at SS, ``func``         +19.3 ps            +14.2 ps
hold slack at FF, both modes        +13.4 ps            +10.8 ps
setup slack at SS, ``shift``        +2,093.8 ps         +273.1 ps
cells of its own logic (size)       13,374              69,463
ceiling of the size check           28,050              139,950
die area                            3,750.7 um2         55,286.4 um2
placed cells                        15,305              92,010
power at the workload               9.38 mW             127.4 mW
static drop                         0.31%               1.16% (VSS), 1.05% (VDD)
clock latency, skew, slew           182 ps, 11.2 ps,    567 ps, 29.6 ps,
                                    24.6 ps             28.0 ps
port-register skew                  5.8 ps              14.4 ps
DRC stock markers, not judged       13,288              107,244
lines, branches covered             100%, 100%          100%, 100%
mutants caught, all / control       100% / 85%          96.7% / 95%
==================================  ==================  ==================

The top's power includes 91.3 mW of the tiles, at their own run's 9.38 mW each, and of the SRAMs.
Sign-off's rtl check proved all but 1,071 of the top's 24,328 compare points, which rest on 20,000
random cycles, and all but 721 of the tile's 5,150.

With the sparser feed that the specification allows, every second feed group of each row
(``signoff/pdm_top_sparse_feed.toml``, ``--only ir``), sign-off reads 1.69% on VDD and 1.75% on VSS.

Own checks
----------

* Flat timing of the whole macro, each tile copy with its own parasitics: setup +14.2 ps at SS in
  ``func`` and +279.1 ps in ``shift``, hold +10.8 ps at FF in both modes and +30.0 ps at SS.
* Clock report: insertion delay at SS 567.1 ps to the ``clk`` registers (554.3 to 584.0), 387.2 ps
  to the tile clock pins (374.8 to 400.4) and 350.4 ps to the ``hclk`` registers; at FF 321.2,
  224.6 and 201.3 ps. Port-register skew 14.3 ps at SS and 13.5 ps at FF (bar 47 ps), worst clock
  pin slew 38.3 and 23.6 ps (bar 60 ps), clock power 3.84 mW at SS and 6.40 mW at FF. Tile-pin
  skew 25.6 ps at SS (bar 25 ps, the miss) and 16.1 ps at FF. The four west tiles' pins arrive
  389 to 400 ps and the four east tiles' 375 to 382 ps, where run 008's layout had 11.9 ps.
* Scan shift: all 48 chains of the final top, through the final tile netlists, 958 cycles at
  200 MHz, none failed; the five chains of the placed tile, none failed.
* Four-state run of the final netlists of both levels: 6,000 ``clk`` and 2,259 ``hclk`` cycles,
  no control output unknown after the resets.
* Vt mix of the final layouts, fillers, taps and macros left out:

  ========  =====  =====  =====  ======
  level     SLVT   LVT    RVT    cells
  ========  =====  =====  =====  ======
  pdm_tile  0.0%   38.7%  61.3%  15,305
  pdm_top   20.7%  35.1%  44.2%  92,010
  ========  =====  =====  =====  ======

* Floorplans: the tile's die is the fixed 45.846 x 81.810 um and its cells fill 58.0% of the core;
  the top's die is the fixed 571.968 x 96.660 um, 52.7% with every cell of both levels, 78.6% with
  solid tiles and 45.7% for its own cells over the area the tiles and SRAMs leave.
* Views: built in 42 s; the LEFs agree with the DEFs, and the top's models timed alone agree with
  flat timing on the same parasitics within 3.8 ps at SS and 2.4 ps at FF over 2,286 port figures.
* The proof of the reset of the update pipeline passed.

Checks that changed after this run, ``check-floorplan-top`` with the two new bars and its bad
inputs, ``check-floorplan-bad-input`` and ``mutant-sweep`` with its bad input, were run on this
build at commit 8724da8 and pass or refuse as they should.

Open and not checked
--------------------

* The tile-pin skew of the clock report, above. Sign-off's clock and port-skew checks, its slack
  check and flat timing all pass on the same layout. No fix was tried.
* The tile keeps three control mutants alive (100, 106 and 109): each keeps the tile's reset
  mask on ``test_mode`` from acting. In the design the top already holds the tile's reset
  inactive in ``test_mode``, so no run of the RTL bench can tell them apart. The top keeps
  mutants 96 (proved equivalent, ``make mutant-proof``) and 11 (shown unable to act,
  ``make mutant-sweep``).
* DRC ran on 116 of the top's 580 windows as sign-off draws them.
