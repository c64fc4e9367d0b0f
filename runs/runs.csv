run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
001,2026-12-25,pdm_tile,place,0.0,0.0,15.0,,,13278,1902.0,"worst setup slack +21 ps at SS with ideal clocks; RVT/LVT/SLVT 58/42/0%; utilization 60.1%"
002,2026-12-25,pdm_tile,place,0.0,0.0,16.3,,,14328,2054.9,"COEF_WIDTH 11; worst setup slack +10.7 ps at SS with ideal clocks; RVT/LVT/SLVT 62.5/37.5/0%; utilization 60.2%"
003,2026-12-25,pdm_top,place,0.0,0.0,8.0,0,,79718,,"tiles as macros; worst setup slack +19.5 ps at SS with ideal clocks; SLVT/LVT/RVT 24.1/37.8/38.1%; utilization 51.9% (77.8% with solid tiles)"
004,2026-12-25,pdm_top,place,-291.4,-93220.5,21.0,,,83272,,"575 x 97 um outline; scan flops; SLVT/LVT/RVT 13.5/25.3/61.3%; misses in the tracker's first stage"
005,2026-12-25,pdm_tile,gds,0.0,0.0,13.4,0,0,15305,2130.1,"sign-off PASS; setup +19.3 ps at SS, hold +13.4 ps at FF, skew 11.2 ps; RVT/LVT/SLVT 61.3/38.7/0%; 192 feed-through buffers, ECO of 157 hold buffers"
006,2026-12-25,pdm_top,place,0.0,0.0,18.7,,,82159,10439.8,"second repair without pass limit and Vt recovery; +2.3 ps at SS with ideal clocks; SLVT/LVT/RVT 22.9/39.3/37.8%; 572 x 97 um"
007,2026-12-25,pdm_top,grt,-65.0,-18507.6,4.9,0,,100273,12199.1,"clock tree +2.8 ps at SS, hold +10.0 ps at FF; global route -65.0 ps at SS with 673 ends failing, hold +4.9 ps at FF; SLVT/LVT/RVT 19.8/31.7/48.5%; tiles moved onto the M4/M5 tracks and placed again (+3.8 ps); detailed route not run"
008,2026-12-25,pdm_top,gds,17.3,0.0,10.4,0,0,92006,11693.8,"stitched chains 40-47; noise cures off at global route; SRAM pin edges off the M5 tracks, shared tie cells, SRAM clocks on buffers of their own from the free-running tree; final +17.3 ps setup SS, +10.4 ps hold FF in both modes; SLVT/RVT 20.8/45.8%; no router violation"
009,2026-12-25,pdm_top,signoff,26.7,0.0,10.3,0,0,92016,11694.6,"whole sign-off run on run 008's layout: SIGNOFF OPEN, 27 passed, size and ir open (69,463 cells; drop 2.69% VDD, 2.77% VSS); power 128.0 mW at the workload; flat timing passes (+19.0 ps setup SS, +10.3 ps hold FF)"
010,2026-12-25,pdm_top,gds,5.1,0.0,11.3,0,0,92010,11301.9,"M8 and M9 mesh of 2 um straps at 7.2 um on run 008's netlist; static drop 1.05% VDD and 1.16% VSS (sign-off ir), grid, routing and drc pass; SLVT/RVT 20.7/44.2%"
011,2026-12-25,pdm_top,grt,9.9,,10.0,,,90069,,"planned clock trunk from the west pin with equal branches to the tiles, on run 008's placement; tile-pin skew 27.2 ps at SS, 95 ps more insertion delay and 12% more clock power than the tree builder's tree, which stays the default"
012,2026-12-25,both,signoff,14.2,0.0,10.8,0,0,92010,11301.9,"make signoff from an empty build at eaa044a in 109 minutes: SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks), flat timing +14.2 ps setup SS and +10.8 ps hold FF; static drop 1.05/1.16%; every own check passes but the clock report's tile-pin skew (25.6 ps at SS against 25 ps)"
013,2026-12-25,both,release,14.2,0.0,10.8,0,0,92010,11301.9,"release 1.0 at 8724da8 on run 012's databases: signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top (30 checks), every figure as recorded; not signed off, the clock report's tile-pin skew stays open"
014,2026-12-25,pdm_top,signoff,27.8,0.0,9.6,0,0,91712,,"ECO step with a BUFx4 ahead of the early tile clock pins, two trials on run 012's routed top: tile-pin skew 31.0 ps (12 ps threshold) and, for 18 ps through the final stage, 25.0 ps at SS and FF on sign-off's extraction, against 25.6 ps and the bar of 25 ps; not adopted; sign-off stopped before mutants and drc"
015,2026-12-25,both,signoff,14.1,0.0,10.8,0,0,92067,11306.2,"make signoff from an empty build at f7bebd9 in 112 minutes: the top's ECO puts the four west tiles' own clock buffers in SLVT; tile-pin skew 13.9 ps at SS and 11.9 ps at FF (bar 25 ps); SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks) and every own check passes: MAKE SIGNOFF PASSED"
016,2026-12-25,both,release,14.1,0.0,10.8,0,0,92067,11306.2,"release 1.1 at 637abe9 on run 015's databases: signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top (30 checks), every figure as recorded; pending list empty, signed off"
017,2026-12-26,both,function,,,,,,,,"function group of both levels with --record at ef907a0 on run 015's databases after the bench run test_mode and the tone proof: tile mutants 30/30 and 20/20, top 29/30 and 19/20 with survivors 11 and 96 each proved unable to act; coverage 100%; runs/signoff.csv unchanged"
018,2026-12-26,both,signoff,14.1,0.0,10.7,0,0,92440,11353.7,"release 1.2: make signoff from an empty build at a8c354c in 120 minutes; tile and 1.1 top rebuilt byte-identical to run 015, drift-alarm ECO on the 1.1 top (440 cells added, 67 removed, 0 moved, 901 nets rerouted); SIGNOFF PASS on pdm_tile (27 checks) and pdm_top-eco (30 checks), every own check passes but eco-equiv-rtl (inconclusive, listed): MAKE SIGNOFF PASSED"
019,2026-12-26,both,release,14.1,0.0,10.7,0,0,92440,11353.7,"release 1.2 on run 018's databases with its records (commit ec2006d, sources as a8c354c): signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top-eco (31 checks), every figure as recorded; eco-equiv-rtl stays open"
020,2026-12-26,both,signoff,14.1,0.0,10.7,0,0,92440,11353.7,"release 1.2: make signoff from an empty build at 95a88e3 in 93 minutes; tile and 1.1 top byte-identical to run 015, ECO as run 018 (440 cells added, 67 removed, 0 moved, 901 nets rerouted); SIGNOFF PASS on pdm_tile (27 checks) and pdm_top-eco (30 checks); every own check passes, eco-equiv-rtl by two proofs (5,065 and 18,045 compare points); signoff/pending empty: MAKE SIGNOFF PASSED"
021,2026-12-26,both,release,14.1,0.0,10.7,0,0,92440,11353.7,"release 1.2 on run 020's databases with its records (commit 18498f1, sources as 95a88e3): signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top-eco (31 checks), every figure as recorded; every own check passes and signoff/pending is empty"
022,2026-12-26,top,final,42.7,0.0,11.1,0,0,78570,9961.4,"release 2.0: shared products of the tracker in six RTL versions through synthesis and placement (runs/022-release-2.0-shared-products.rst); version 6 at 58,767 synthesized cells taken to the final database by the flow, +42.7 ps setup at SS and +11.1 ps hold at FF in the flow's reports; its own sign-off run found rst_n without a port buffer"
023,2026-12-26,both,signoff,41.5,0.0,10.3,0,0,78571,9961.5,"release 2.0: make signoff from an empty build at 989c265 in 80 minutes; tile byte-identical to run 015; SIGNOFF PASS on pdm_tile (26 checks) and pdm_top (28 checks) with both 2.0 goals met (58,751 synthesized cells, 127.24 mW); every own check passes but mutant-proof, which signoff/pending lists with mutant 29: MAKE SIGNOFF PASSED"
024,2026-12-26,both,release,41.5,0.0,10.3,0,0,78571,9961.5,"release 2.0 on run 023's databases with its records (checkout of 63da3e7 beside the locked files, sources as 989c265): signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top (30 checks), lock compared, every figure as recorded, both 2.0 goals met; mutant 96's proof and mutant 29 stay open in signoff/pending"
025,2026-12-26,both,final,39.7,0.0,12.1,0,0,75033,9782.2,"release 2.1 spare cells: trial layouts A to G2 (runs/025-release-2.1-spare-cells.rst); 8 clusters in the tile and 25 in the top; the top synthesized against the tile's view without spares, so its netlist is 2.0's; M5 and V4 blocked just inside the SRAMs' pin edges cleared the faults at the outer SRAMs' pins; flow's reports of trial G2"
026,2026-12-26,both,signoff,39.7,0.0,12.1,0,0,75033,9782.2,"release 2.1: make signoff from an empty build at 4772ed3; final DEFs as run 025's trial G2; SIGNOFF PASS on pdm_tile (27 checks) and every own check that ran passes, mutant-proof included; the top's sign-off failed electrical on three inputs that drove a buffer and logic, and was stopped after gatesim; tile --release on this build: SIGNOFF PASS, 28 checks"
027,2026-12-27,both,signoff,44.7,0.0,11.3,0,0,75038,9782.6,"release 2.1: make signoff from an empty build at a8ace4d; top netlist equal to 2.0's; SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks) with both 2.0 goals met (58,751 synthesized cells, 125.62 mW); every own check passes, mutant-proof included; signoff/pending empty: MAKE SIGNOFF PASSED"
028,2026-12-27,both,release,44.7,0.0,11.3,0,0,75038,9782.6,"release 2.1 on run 027's databases with its records (run 027's checkout beside the locked files, sources as a8ace4d, records as 2b0543a): signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top (30 checks), lock compared, every figure as recorded, both 2.0 goals met; signoff/pending empty"
029,2026-12-27,both,signoff,43.7,0.0,12.1,0,0,79555,10098.3,"release 2.2: make signoff from an empty build at 104278b, 93 minutes; SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks), 127.38 mW; MAKE SIGNOFF FAILED on top-spares (four status flops 43 to 51 um from a cluster, 26 clusters against 25 planned) and least-feed (VSS 2.015%); spare trials a to d in the work folder (runs/029-release-2.2-make-signoff-first.rst)"
030,2026-12-27,both,signoff,45.6,0.0,10.4,0,0,78169,9930.3,"release 2.2: make signoff from an empty build at 564aa0d, 99 minutes; SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks), 126.90 mW; every own check passes but least-feed (VSS 2.035% with every second group); the phases of that feed and a feed with every group over the centre block read on the same layout (runs/030-release-2.2-make-signoff-second.rst)"
031,2026-12-27,both,signoff,45.6,0.0,10.4,0,0,78169,9930.3,"release 2.2: make signoff from an empty build at a030fd1, 103 minutes; final DEFs, netlists and GDS as run 030's (tile as run 027's); SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks) with both 2.0 goals met (58,427 synthesized cells, 126.90 mW); least feed 1.134% / 1.278%; every own check passes; signoff/pending empty: MAKE SIGNOFF PASSED"
032,2026-12-27,both,signoff,45.6,0.0,10.4,0,0,78169,9930.3,"release 2.3: make signoff from an empty build at fa2d2b5, 85 minutes; top netlist and final DEFs, netlists and GDS of both levels as run 031's; SIGNOFF PASS on pdm_tile (27 checks) and pdm_top (29 checks) with both 2.0 goals met (58,427 synthesized cells, 126.90 mW); coef-width passes 18 runs at COEF_WIDTH 8 to 11; every own check passes; signoff/pending empty: MAKE SIGNOFF PASSED"
033,2026-12-27,both,release,45.6,0.0,10.4,0,0,78169,9930.3,"release 2.3 on run 032's databases with its records (run 032's checkout beside the locked files, sources and records as fa2d2b5): signoff --release gives SIGNOFF PASS on pdm_tile (28 checks) and pdm_top (30 checks), lock compared, every figure as recorded, both 2.0 goals met; signoff/pending empty"
