Mutant tests after release 1.1
==============================

Release 1.1 left five survivors in sign-off's mutant draw, all within the bars. We answered each
with a test or a proof and then ran the function group of both levels again on the release's
databases, with ``--record``, at commit ef907a0 (the bench of a62da68)::

    signoff run signoff/pdm_tile.toml --only function -j 3 --record --out build/signoff/function_tile
    signoff run signoff/pdm_top.toml --only function -j 3 --record --out build/signoff/function_top

The layouts are run 015's and did not change. Both runs pass design, bench, coverage, gatesim and
mutants (tile 9 minutes, top 18 minutes, beside other work). They wrote the throughput and latency
figures to ``runs/signoff.csv`` with the values that were already there, so the file is unchanged.

Tile mutants 100, 106 and 109
-----------------------------

The three mutants drop the tile's ``test_mode`` mask of its registered reset. The top also masks
the reset with ``test_mode`` before that register, so a mutant acts only in a cycle where the
register is still low and ``test_mode`` is already high. The new bench run ``test_mode`` raises
``test_mode`` after each of the first five edges of a compute reset, with every word valid. When it
rises between edges 3 and 4, the top has been reset once, the tiles not at all, and the original
design lets the five words in the tiles drain at edges 4 to 8, while a mutant clears them at edge
4. The run then holds ``test_mode`` and ``scan_en`` high for 1,100 cycles, returns through both
resets and checks the outputs against the model. Each mutant's repeated run ends with::

    BENCH FAIL test_mode: test_mode after edge 3 of a compute reset: out_valid 0 at edge 4, expected 1

The specification (Resets) now gives the outputs for each edge at which ``test_mode`` rises.

Top mutant 11
-------------

The mutant lowers the saturation threshold of ``bundle_tone_im`` from 1023 to 991. The sweep
(``make mutant-sweep``) saw 47 at most, which is no proof. ``make mutant-tone-proof`` now proves
in two formal runs that the value never exceeds 991 in operation: a bound for every 19-bit
vector held at the CORDIC and carrier, split into 256 cases on the angle's top bits (all unsat, 299
s on four cores), and a k-induction on the loops that every load of the amplitude reads data from
one load of the tracker's vector (closes at depth 10, 26 s). The two runs are joined by the
argument written beside them. The bad input, with the angle's sign flipped and with the clock
gates forced open, is refused by both.

Results
-------

======  ====================  ===================  =============================================
level   draw                  run 015              run 017
======  ====================  ===================  =============================================
tile    all, 30               30 caught            30 caught
tile    control, 20           17 caught; 100,      20 caught
                              106, 109 survive
top     all, 30               27 caught, 18 and    27 caught, 18 and 30 equivalent; 11 survives,
                              30 equivalent; 11    proved unable to act (``mutant-tone-proof``)
                              survives (sweep)
top     control, 20           19 caught; 96        19 caught; 96 survives, proved unable to act
                              survives (proof)     after the minimum reset (``mutant-proof``)
======  ====================  ===================  =============================================

Lines and branches stay at 100% at both levels. The eleven runs of the bench take 2.4 s together
in the simulator, against 2.3 s for the ten before.

Left open
---------

* The reference model follows neither ``scan_en``, nor the ``test_mode`` mask of the tiles'
  registered reset, nor a compute reset that ``test_mode`` cuts to one edge (its request
  synchronizer is not cleared by the compute reset). The ``test_mode`` run therefore checks
  ``out_valid`` itself from edge 9 until ``test_mode`` falls and through the shift, and compares
  with the model elsewhere.
* The second way the tile mutants can act, a scan shift that leaves the tiles' registered reset
  low, has no scan chains in the RTL and is not driven by any run.
* The tone proof covers operation with ``scan_en`` low after the first reset, on the RTL. The
  netlists rest on the equivalence checks.
