Release 1.2: make signoff from an empty build, with the proof against the patched RTL
======================================================================================

Run 020 is one ``make signoff`` from a clean checkout of commit 95a88e3 with an empty ``build/``,
on a machine of 15 cores. It rebuilt the tile and the 1.1 top, compared them with run 015's
checksums, applied the drift alarm's ECO and judged the tile and ``pdm_top_eco``. It took 93
minutes and ended MAKE SIGNOFF PASSED, with every own check passing and ``signoff/pending`` empty.
Between run 018's commit a8c354c and 95a88e3 the layout's sources did not change; the new parts
are the make rule of ``eco-equiv-rtl``, the synthesis script it calls and the hints of the
netlist proof.

The rebuild
-----------

The final DEF and netlist of the tile and of the 1.1 top matched run 015's
(``runs/015-final.sha256``), so the 1.1 top's own sign-off was left out::

    build/pdm_tile/final/pdm_tile.def: OK
    build/pdm_tile/final/pdm_tile.v: OK
    build/pdm_top/final/pdm_top.def: OK
    build/pdm_top/final/pdm_top.v: OK

The ECO's final DEF, netlist and GDS are listed in ``runs/020-final.sha256``. The layout picture
drawn from this run's final DEF (``make picture-top``) is byte-identical to the one committed
from run 018. The sign-off runs with ``--record`` left ``runs/signoff.csv`` unchanged: every
figure of both levels is the one that run 018 recorded.

Sign-off
--------

::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdm_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Excerpts of the ECO's run::

    PASS  frozen       6 of 6 items passed, 264 s
            note: placement: frozen.except allows 67 changes
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  slack        36 of 36 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 3939 s
    PASS  drc          3 of 3 items passed, 4019 s
    PASS  goals        6 of 6 items passed, 0 s

The frozen table holds with 440 cells added, 67 removed, none resized or moved and 901 nets
rerouted, against goals of 600, 300 and 1,500. Setup slack is +14.1 ps at SS and hold slack
+10.7 ps at FF; power at the workload is 127.47 mW. Sign-off's rtl check rests 857 of 24,481
compare points on 20,000 random cycles (1,063 in run 018). DRC ran on
the windows that sign-off draws and left 107,496 markers in the 15 rules that stock blocks break
too, which it does not judge.

Own checks
----------

The summary of ``make signoff``::

    tile-gds           pass                                 80 s
    tile-views         pass                                 17 s
    top-gds            pass                                525 s
    sram-power         pass                                  0 s
    frozen-signoff     left out: the rebuilt 1.1 top is byte-identical to run 015's
    eco                pass                                224 s
    tile-signoff       pass                                905 s  SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    tile-floorplan     pass                                  2 s
    tile-vt            pass                                  1 s
    tile-scan-shift    pass                                  0 s
    top-floorplan      pass                                  4 s
    top-vt             pass                                  1 s
    top-scan-shift     pass                                  7 s
    four-state         pass                                  5 s
    eco-equiv          pass                                  8 s
    eco-equiv-rtl      pass                                560 s
    top-signoff        pass                               4032 s  SIGNOFF PASS pdm_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    top-clock          pass                                 15 s
    flat-timing        pass                                 34 s
    views              pass                                 43 s
    check-views        pass                                 22 s
    mutant-proof       pass                                102 s
    mutant-sweep       pass                                  0 s
    mutant-tone-proof  pass                                299 s

The scan shift passed all 48 chains of the ECO's top in 971 cycles. The Vt mix of the final top
is 20.7% SLVT and 44.3% RVT. The clock report reads a tile-pin spread of 13.9 ps at SS and 12.0
ps at FF (bar 25 ps), 15.2 ps of skew at the ``clk`` port registers at SS, and a worst register
clock slew of 46.8 ps at SS. The 1.2 views agree with flat timing within 3.8 ps at SS and 2.4
ps at FF at every port.

The proof against the patched RTL
---------------------------------

``eco-equiv-rtl`` first repeats the 1.1 top's synthesis with its record of how each operator
was built; its netlist equals the frozen netlist byte for byte, and 186 operators are recorded.
The patched RTL is then synthesized with those choices, and 113 of its 187 operators are built as
the record says (69,009 cells, 6,490 registers). Two proofs follow, each ending with a checked
certificate::

    patched RTL against the synthesis like the frozen top: EQUIVALENT (exit 0), mode replace,
        registers free, 5,065 compare points, 39 s
    that synthesis against the final netlist: EQUIVALENT (exit 0), mode strict, register by
        register, 18,045 compare points, 473 s, 6.9 GB

Both hold ``scan_en`` at 0, take ``scan_out`` off both sides and compare the tiles and SRAMs at
their pins; glitches on clocks and resets are not looked for, as with every proof of the top with
two clocks. Together they prove the final netlist equal to the patched RTL. The single proof of
run 018 had left 922 points undecided after 1800 s.

``make eco-equiv-rtl-bad-input`` ran by hand in the same build after the step, in 2.5 minutes,
and ended ``refused as expected``: the like netlist against the frozen RTL, which lacks the
alarm, differs at ``hrdata[0]``; the final netlist with the port buffers of ``hrdata[20]`` and
``hrdata[19]`` swapped differs at those two outputs. Both proofs ended NOT-EQUIVALENT (exit 1).

Left open
---------

* The alarm's most negative residual cannot be reached from the ports, and rests on the
  specification and the reference model.
* The 1.1 top's own sign-off did not run, since its databases are byte-identical to run 015's,
  which release 1.1 signed off.

Correction
----------

The GDS checksum in ``runs/020-final.sha256`` cannot be matched by a rebuild. The GDS writer
stored the time of writing in the library and structure headers, so a rebuild of the same layout
gives another GDS. Only the DEF and netlist checksums can be compared::

    grep -v -e '^#' -e '\.gds$' runs/020-final.sha256 | sha256sum --check --strict
