Tile clock pins in SLVT, and make signoff from an empty build
=============================================================

Run 012 missed one own check: the clock report read 25.6 ps of spread at the tile clock pins at
SS, against its bar of 25 ps. Each tile clock pin is driven by a clock buffer of its own, which
drives nothing else. The delay buffers of run 014 overshot on the final wires, so this run makes
the late pins earlier instead of the early ones later, and without touching a wire.

Change
------

At the start of the top's ECO (``flow/pdm_top/eco.tcl``), a tile pin whose late arrival at SS
is more than ``TOP_TILE_CLOCK_SPREAD`` ps (now 12 by default) after the earliest gets its own
clock buffer in the SLVT flavour of the same size. The RVT and SLVT cells share one layout, so
the routing stays as it was, and the ECO's repair then answers for the paths that the earlier
clock moves. The step refuses a tile pin whose buffer drives any other pin.

Before the run, the swap was tried in a scratch session on run 012's final layout with sign-off's
own SPEF, which a swap of flavour leaves valid. Midway arrivals at the tile pins, in ps:

=============================  ======  =====  =====  =====  =====  =====  =====  =====  ======
swap                           T0      T1     T2     T3     T4     T5     T6     T7     spread
=============================  ======  =====  =====  =====  =====  =====  =====  =====  ======
none, SS (run 012)             400.4   398.7  393.3  389.0  380.8  374.8  382.2  378.5  25.6
T0 to T3 in LVT, SS            387.7   392.5  387.6  381.6  380.8  374.8  382.2  378.5  17.7
T0 to T3 in SLVT, SS           379.9   388.7  384.2  377.0  380.8  374.8  382.2  378.5  13.9
none, FF (run 012)             234.8   226.9  223.1  219.0  222.5  218.7  225.7  225.8  16.1
T0 to T3 in SLVT, FF           226.2   223.4  220.1  214.3  222.5  218.7  225.7  225.8  11.9
=============================  ======  =====  =====  =====  =====  =====  =====  =====  ======

In the ECO, on its own extraction, T0 to T3 arrived 17.8 to 29.9 ps after T5 and T4, T6 and T7
2.5 to 8.3 ps after it, so the threshold of 12 ps picks the same four pins.

make signoff
------------

``make signoff`` then ran once at commit f7bebd9, in a fresh clone with ``build/`` linked to an
empty folder. It took 112 minutes and ended MAKE SIGNOFF PASSED. From
``build/make-signoff/summary.txt``::

    tile-gds           pass                                144 s
    tile-views         pass                                 37 s
    top-gds            pass                                822 s
    sram-power         pass                                  1 s
    tile-signoff       pass                               1389 s  SIGNOFF PASS pdm_tile: 27 passed; ...
    tile-floorplan     pass                                  2 s
    tile-vt            pass                                  1 s
    tile-scan-shift    pass                                  2 s
    top-floorplan      pass                                  3 s
    top-vt             pass                                  2 s
    top-scan-shift     pass                                  9 s
    four-state         pass                                  4 s
    top-signoff        pass                               4863 s  SIGNOFF PASS pdm_top: 29 passed; ...
    top-clock          pass                                 27 s
    flat-timing        pass                                 45 s
    views              pass                                 47 s
    check-views        pass                                 15 s
    mutant-proof       pass                                 98 s
    mutant-sweep       pass                                  1 s

    make signoff took 112 minutes

The tile's final DEF is the same file as run 012's, byte for byte, and so is the top's routed
database before the ECO. In the ECO the four buffers changed flavour, and the repair then gave
92,067 placed cells in place of 92,010; setup after the ECO on its own extraction was +5.0 ps at
SS and hold +11.3 ps at FF (run 012: +5.1 and +11.3 ps).

Sign-off
--------

==================================  ==================  ==================
figure                              pdm_tile            pdm_top
==================================  ==================  ==================
verdict                             PASS, 27 checks     PASS, 29 checks
setup slack at SS, ``func``         +19.3 ps            +14.1 ps
hold slack at FF, both modes        +13.4 ps            +10.8 ps
die area                            3,750.7 um2         55,286.4 um2
power at the workload               9.38 mW             127.4 mW
static drop                         0.31%               1.16% (VSS), 1.05% (VDD)
clock latency, skew, slew           182 ps, 11.2 ps,    567 ps, 29.6 ps,
                                    24.6 ps             28.0 ps
mutants left alive                  100, 106, 109       11, 96
==================================  ==================  ==================

DRC ran the kit's deck on 116 of the top's 580 windows as sign-off draws them and left 107,246
markers in 15 rules that stock blocks break too, which sign-off does not judge.

With the least feed that the specification allows, every second feed group of each row
(``signoff/pdm_top_sparse_feed.toml``, ``--only ir``, run in the same build at commit 637abe9,
where only records had changed), sign-off reads 1.69% on VDD and 1.75% on VSS, as on run 012's
layout.

Own checks
----------

* Clock report on sign-off's parasitics: tile-pin skew 13.9 ps at SS and 11.9 ps at FF (bar
  25 ps); the tile pins arrive 374.8 to 388.7 ps at SS and 214.3 to 226.2 ps at FF. Port-register
  skew 14.4 ps at SS and 13.5 ps at FF (bar 47 ps), worst register clock slew 38.3 and 23.6 ps
  (bar 60 ps), insertion delay to the ``clk`` registers 567.1 ps at SS and 321.2 ps at FF, clock
  power 3.84 mW at SS and 6.41 mW at FF.
* Flat timing of the whole macro: setup +14.1 ps at SS in ``func`` and +284.6 ps in ``shift``,
  hold +10.8 ps at FF in both modes and +30.0 ps at SS.
* Vt mix of the final layouts: tile SLVT 0.0%, RVT 61.3% of 15,305 cells; top SLVT 20.7%, RVT
  44.2% of 92,067 cells.
* Scan shift of all 48 chains of the final top (958 cycles at 200 MHz) and the tile's five
  chains, none failed; four-state run of the final netlists, none failed.
* Views: the top's models agree with flat timing within 3.8 ps at SS and 2.4 ps at FF over 2,286
  port figures. The floorplan checks and the proof of the reset of the update pipeline pass.

Result
------

The macro meets every bar of sign-off and of the project's own checks from one run on a clean
checkout, and ``clock-top`` leaves ``signoff/pending``, which is now empty. The tile's three
and the top's two surviving mutants stay as listed in the README.
