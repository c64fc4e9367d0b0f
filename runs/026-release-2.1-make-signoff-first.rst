Release 2.1: first make signoff, stopped on a port buffer
========================================================

Run 026 is one ``make signoff`` from a clean checkout of commit 4772ed3 with an empty ``build/``.
It built both levels to the same final DEFs as trial G2 of run 025, byte for byte, and the top's
synthesized netlist equal to release 2.0's. The tile's sign-off passed, every own check that ran
passed, the proof of mutant 96 among them, and the top's sign-off failed one item::

    SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   12 of 13 items passed, 813 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: hresetn, hwdata[3], hwdata[8]

Each of the three inputs drove a buffer and, beside it, logic of its own. The ECO's rule of 2.0
gave a buffer only to an input none of whose loads was a buffer, so it left them. The rule now
puts a buffer ahead of all loads of an input that drives anything but buffers (commit a8ace4d),
which buffers nine inputs on this routed top and leaves setup at +39.7 ps at SS and hold at
+12.1 ps at FF in the flow's reports. Sign-off's electrical and slack checks on that layout
(``--only electrical,slack``) pass.

The top's sign-off was stopped after its gate-level check, once the fix was known, so its
mutants, drc, goals and levels did not run in this run. Every check that ran passed but the one
above:

====================================  ====================================================
step                                  result
====================================  ====================================================
tile sign-off                         SIGNOFF PASS, 27 checks
own checks of both levels             pass: pins, floorplan, Vt, spares, scan shift,
                                      final-netlist proofs, GDS dates, four states
mutant-proof                          pass, 1,031 s beside the levels
top sign-off, 24 checks that ran      23 pass; electrical fails on three port buffers
====================================  ====================================================

Sign-off's release run of the tile ran on this run's tile (``signoff run signoff/pdm_tile.toml
--release``) and gave SIGNOFF PASS with 28 checks, the lock compared and every figure as this run
recorded. Run 027 rebuilds that tile byte for byte.
