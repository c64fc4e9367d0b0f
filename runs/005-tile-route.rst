Tile from placement to GDS
==========================

We took the placed ``pdm_tile`` (82 um high, 45.8 x 81.8 um, +7.6 ps at placement) through the
clock tree, global and detailed routing, a hold ECO on the routed tile, fill, the final netlist,
DEF and GDS, then made one whole sign-off run. The targets are ``cts-tile``, ``grt-tile``,
``route-tile``, ``eco-tile``, ``final-tile`` and ``signoff-tile``, each with a content stamp and
a database under ``build/pdm_tile/<stage>/``. ``abstract-tile`` now writes the views from the
final database at slow, typical and fast, one corner a session. The stages after placement load
the slow and the fast corner together from ``flow/pdm_tile/route.mk``, so the placed tile stays
as it was. It came out bit for bit the same when the stamps made it run again.

Clock tree
----------

The tree is built from RVT buffers, BUFx12 at the root, with clock wires estimated on M5 and a
skew bound of 25 ps. Once it stands the SDC is read again, so that the port budgets count from
the mean clock arrival, and setup and hold are repaired at both corners. From here on
``scan_en`` is left free in the flow, so that hold repair also covers the shift paths. The tree
has 102 buffers in four levels over 1,583 registers, with 197 to 205 ps of latency on estimated
wires. On the final tile, from ``skew_func_slow.rpt``::

  Clock clk
    206.3 source latency step[5]$_DFF_P_/CLK ^
   -164.8 target latency g_lane[1].u_tone.phase_stage1[11]$_DFF_P_/CLK ^
     28.0 clock uncertainty
     -8.2 CRPR
  --------------
     61.2 setup skew

The report counts the 28 ps of setup uncertainty in, so the skew on that pair is 33 ps at SS,
with derates. Sign-off reads 11.2 ps of clock skew and 5.8 ps of port skew.

Fault found here: placement had left all 192 ``pass_data`` outputs wired straight to their
``in_data`` inputs, with no cell between the ports. These paths missed hold by 8.5 ps at the
fast corner, since the reference register's early and late clock arrival differ by 14 ps under
the 5% derates, and hold repair left 13 of them unmended. ``cts_repair.tcl`` now puts a BUFx2
halfway across each such net, under ``set_dont_touch`` so that repair can't take it out again.

Global and detailed routing
---------------------------

Global routing ended with no overflow (31.3% of the M2 to M6 resources, 87% at the tightest
gcell) and +2.8 ps of setup at SS, so detailed routing was started. Its violations fell from
1,177 to none in six iterations. On extracted wires the routed tile held +2.8 ps of hold at FF
in our timer and +3.9 ps in the first sign-off run, on ``base_phase[14]`` from
``coef_phase[14]``. That is under the 5 ps that the tile keeps for flat timing of the top.
``eco_hold.tcl`` repairs hold on the routed database with both corners loaded, each with its own
reading of the SPEF, to a margin of 10 ps, then routes the changed nets and places new fillers.
It added 157 hold buffers and resized 149 cells, and detailed routing of the change ended with
no violation.

Fault found here: extraction in the flow leaves timing on the wires it had before until the
SPEF is written and read back (``tools/README.rst``). The first final report therefore read
-4.8 ps of hold, with no wire delay at all. Every routed report, the ECO and the views now read
the SPEF back.

Figures
-------

Slack is the worst at SS or FF in ``func``, from our own timer. Placement and the tree use
estimated wires, global route its routes, and the last two columns extracted ones.

==================  =========  ==========  ============  ==========  ==========
figure              placed     clock tree  global route  routed      after ECO
==================  =========  ==========  ============  ==========  ==========
setup at SS (ps)    +7.6       +5.8        +2.8          +10.0       +3.7
setup at FF (ps)                +64.5      +63.8                      +65.1
hold at SS (ps)     +17.1      -26.1       +16.4                      +13.1
hold at FF (ps)                 -19.3      +2.2          +2.8        +3.0
cells               14,364     14,876      15,148        15,148      15,305
cell area (um2)     2,052.4    2,099.8     2,118.6       2,118.6     2,130.1
==================  =========  ==========  ============  ==========  ==========

The placed hold figure has ideal clocks. The routed column comes from the ECO's session with
both corners, the others from a session for each corner. After the ECO the worst hold in our
timer is on the ``pass_data`` feed-throughs, which sign-off reads more than 12 ps better.

The final tile has 15,305 cells besides taps and fillers: 61.3% RVT, 38.7% LVT and no SLVT, by
``make check-vt-tile`` on the final DEF (``make check-vt-bad-input`` shows the check refusing a
tile whose RVT cells are made SLVT). Register clock latency spans 180.3 to 190.5 ps at SS and
89.1 to 99.7 ps at FF. Wire length is 82,501 um, and the router's check has no marker.

Sign-off
--------

``make signoff-tile SIGNOFF_ARGS=--record`` (``signoff run signoff/pdm_tile.toml -j 8 --out
build/signoff/pdm_tile --record``) took 14 minutes and passed::

  SIGNOFF PASS pdm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=======================  ===============  ===============
figure                   first run        after the ECO
=======================  ===============  ===============
setup slack, SS          +24.3 ps         +19.3 ps
hold slack, FF           +3.9 ps          +13.4 ps
hold slack, SS           +16.0 ps         +36.7 ps
clock skew                                11.2 ps
port skew                                 5.8 ps
clock slew at TT                          24.6 ps
placed cells             15,143           15,305
utilization                               63.0%
static drop                               0.31%
power                    9.35 mW          9.38 mW
router markers, DRC      0, 0             0, 0
=======================  ===============  ===============

The first run, on the tile before the ECO and with BUFx4 feed-through buffers, failed only on
rows of the pending list under which nothing failed any more (``pdm_tile:gatesim``,
``coverage``, ``routing``, ``drc`` and ``lvs``) and on ``record``, since ``runs/signoff.csv``
had no row for the tile. The rows are removed, and the second run wrote the record. Its worst
hold at FF was on ``base_phase[14]``, which the ECO took from +3.9 to over +13 ps. Sign-off's
worst setup path now ends at ``base_phase[14]`` too.

Later, after the bench gained the mutant runs and the top's RTL changed, the tile was rebuilt
from a clean stamp (the same final DEF, byte for byte) and run again at commit 17d50e9::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Not run or not checked
----------------------

* The top has not been placed again on the routed tile's views, and flat timing of the macro is
  not written yet.
* The equivalence of the final netlist with the RTL was checked only inside sign-off.
* The skew bound of 25 ps was the only tree tried, and the hold margin of the ECO the only ECO
  setting.
