Top outline at 6:1, scan flops and SLVT cap
===========================================

Run 003 placed the top on a 530 x 105 um outline, about 5:1, because the tiles came out at
half their planned size on a height of 90 um. The strip is specified at about 6:1, so the tile
was re-placed 82 um high (45.8 x 81.8 um, +7.6 ps at placement). ``outline.py`` then gave a die
of 575.3 x 96.7 um, 5.95:1, at the same 52%.

The same ``make place-top`` run met 941 ps with +33.6 ps, but repair had put 30.1% of the
cells into SLVT, over the cap of 25%. We then made three changes:

* every flop of the top is swapped for its scan twin after the floorplan, as in the tile
  (6,439 flops);
* placement repair keeps SLVT, and ``flow/common/vt_recover.tcl`` moves SLVT cells back to LVT
  by slack, a batch of 400 at a time, until SLVT holds at most 23% of the cells, undoing any
  batch that worsens the worst slack;
* the floorplan stamp now hashes the shared swap script.

With SLVT barred from repair, as a first try, the top missed by 334 ps. With the recovery step
the result is below.

=====================  ===============  ================  ================
figure                 outline 6:1      no SLVT, scan     SLVT capped, scan
=====================  ===============  ================  ================
worst setup slack      +33.6 ps         -334.1 ps         -291.4 ps
TNS                    0                -123,685 ps       -93,221 ps
SLVT / LVT / RVT       30.1/32.9/37.0%  0/40.4/59.6%      13.5/25.3/61.3%
cells                  82,834           84,018            83,272
=====================  ===============  ================  ================

The recovery step had nothing to do in the last run, since repair left only 13.5% SLVT. Every
failing endpoint lies in the tracker's first stage, for example::

  u_loops.u_tracker.ay_re[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  882.7 1174.0 -291.4 (VIOLATED)

Each of these registers takes the sum of two radix-4 Booth products of 16 x 16 bits in one
cycle, 16 partial-product rows and a 33-bit carry-propagate adder. The miss follows the RTL,
not the settings: the same stage met only while repair was free to use SLVT without a cap,
and on a shorter outline. The fix is to register the products in carry-save form at edge
``u`` and finish the additions at ``u + 1``, with no change of the specified timing.
