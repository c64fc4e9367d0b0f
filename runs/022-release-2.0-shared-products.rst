Release 2.0: shared products of the tracker, from synthesis to the routed top
==============================================================================

Run 022 took the shared array of the Jones tracker (Release 2.0 and Shared products in the
specification) through synthesis and placement in six versions of the RTL, and the last through
the whole top flow to its final database, on one build at commit 0e58b89's sources. The tile was
rebuilt first and matched run 015's final DEF and netlist. Every version passed the locked bench
(16 of 16, bit-exact against the model) before it was placed.

Cause
-----

Release 1.2's top has 70,658 synthesized cells of its own. The inverse applied to the averages,
the LMS rotation and the fold into the coefficients each had their own products, although an
update starts only every fourth edge. 2.0 builds one array of eight pairs of Booth products and
gives each step a cycle of it. Synthesized on its own, the 1.2 tracker had 29,803 cells and the
carrier 8,755.

Versions
--------

The synthesis estimate comes from the synthesis run of the top with the layout's settings. Placed
timing is the flow's worst setup slack at SS before and after its placement repair.

===  ================================================  ======  ========  ===========  =================
ver  change                                            cells   estimate  placed       outcome
===  ================================================  ======  ========  ===========  =================
1    array, operands as registers, 1.2 gradient        60,567  +10 ps    +47.3 ps     above 60,000
2    1 and the norm as explicit squares                61,781  -43 ps    not placed   more cells
3    1 and the gradient from registered vx and vy      56,816  -114 ps   not placed   gradient and
                                                                                      saturation miss
4    1 and the gradient split at bit 8 of vy           57,138  -79 ps    -154 / +45   SLVT 24.6% left
5    4 and the fold registered as two rows             57,816  -69 ps    -164 / +30   SLVT 23.0% left
6    5 and the LMS digits recoded beside the range     58,767  -82 ps    -166 / +4.4  kept
     check
===  ================================================  ======  ========  ===========  =================

A first array with its multiplexer at the array's inputs missed by 110 ps in the estimate, on
the rotation through the select, and was not placed. In version 4 the fold led before repair at
-154 ps on ``c12_re``, as the review of the plan had foreseen, and the repair reached +45 ps only
with so many SLVT cells that Vt recovery stopped at 24.6% against the flow's 23%. Registering the
fold's pairs as two rows (version 5) moved the worst path to the digits taken from the LMS result,
whose recoder followed the saturation. Version 6 recodes them from the product beside its range
check, and Vt recovery then reached 22.8% with +4.4 ps. Splits of the gradient at bit 6 and bit
10 were synthesized beside bit 8 and missed by 95 and 82 ps, on the second and the first cycle.

Result
------

Version 6 went through the tree, global and detailed routing, the scripted ECO and the final
stage. From the flow's final reports with extracted parasitics:

======================================  ===============  ===============
figure                                  1.2 (run 020)    2.0 (run 022)
======================================  ===============  ===============
top's own cells, synthesized            70,658           58,767
registers of the top                    6,490            6,322
top cells, final layout                 92,440           78,570
top cell area, final layout             11,353.7 um2     9,961.4 um2
setup slack at SS                       +14.1 ps         +42.7 ps
hold slack at FF                        +10.7 ps         +11.1 ps
SLVT / RVT of the final top             20.7% / 44.3%    20.8% / 44.2%
utilization, every cell and the SRAMs   52.7% floorplan  50.1% floorplan
======================================  ===============  ===============

The 1.2 figures are sign-off's of run 020, the 2.0 figures the flow's own reports; sign-off's
figures of 2.0 are in the run that follows. The final top's signal and supply pin tables, written
by ``scripts/pin_table.py`` from the 2.0 final DEF, equal those in the integration notes word for
word. The own checks of the floorplan (with the 2.0 reference figures), the Vt mix, the GDS dates,
the scan shift, four-state simulation of the final netlists, and both final-netlist proofs
(5,113 and 17,709 compare points for the top) passed on this build.

Left open
---------

* The proof that mutant stuck-reset of ``stage`` cannot act, written for 1.2, fails at its first
  step on the 2.0 RTL, because the operand and digit registers of the array now load in cycles
  that ``stage`` selects. Whether 2.0's mutation run leaves that mutant at all is decided by the
  sign-off run.
* The squares of version 2 were written as rows for one compressor tree, and synthesis built them
  larger than its own products of ``a1 * a1``. They were not tried in another form.
