run,date,state,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
001,2026-12-22,1bc7e39 and working tree,cts,32.6,0.0,10.0,,,7360.6
002,2026-12-22,1bc7e39 and working tree,cts,32.3,0.0,10.0,,,7362.6
003,2026-12-22,1bc7e39 and working tree,detailed route (stopped),6.9,0.0,10.2,0,167,
004,2026-12-22,1bc7e39 and working tree,eco,35.9,0.0,9.9,0,0,7416.9
007,2026-12-22,dc233a7,final and partial sign-off,27.2,0.0,9.4,0,0,7429.3
008,2026-12-22,dc233a7 (run 007 layout),whole sign-off PASS,36.8,0.0,9.0,0,0,7429.3
009,2026-12-22,cffdcd9 (clean clone),whole sign-off with --record: FAIL on two stale pending rows only,35.3,0.0,7.9,0,0,7380.8
010,2026-12-22,0525c4e (clean clone),whole sign-off PASS,35.3,0.0,7.9,0,0,7380.8
011,2026-12-22,0525c4e (run 010 layout),drc alone with seeds 2 and 3: pass,,,,,0,
012,2026-12-22,5196a0e (run 010 layout),whole sign-off with --release: PASS,35.3,0.0,7.9,0,0,7380.8
013,2026-12-22,58016b3 testbench,bench coverage and mutants: pass (control 18 of 20),,,,,,
014,2026-12-22,b64bf89 (clean clone),whole sign-off PASS (make signoff; final DEF equal to run 010),35.3,0.0,7.9,0,0,7380.8
015,2026-12-22,dd616d2 (run 010 layout rebuilt),drc alone with seeds 4 to 9: pass,,,,,0,
016,2026-12-22,a2995dd (clean clone),bench coverage and mutants: pass (all 29 of 30; control 18 of 20),,,,,,
017,2026-12-22,c4498e3 (clean clone),bench coverage and mutants: pass (all 29 of 30; control 19 of 20),,,,,,
018,2026-12-22,c4498e3 (clean clone),whole sign-off PASS (make signoff; final DEF equal to run 010),35.3,0.0,7.9,0,0,7380.8
019,2026-12-22,678477c,catch-up testbench of the gate control: pass (6 cases); both bad cases fail,,,,,,
020,2026-12-22,run 010 layout (final DEF equal),drc alone with seeds 10 to 15: pass,,,,,0,
021,2026-12-22,56bd244 (clean clone),whole sign-off PASS (make signoff; final DEF equal to run 010),35.3,0.0,7.9,0,0,7380.8
022,2026-12-22,2a8a77b (clean clone),whole sign-off PASS (make signoff --record; views read their parasitics; final DEF equal to run 010),35.3,0.0,7.9,0,0,7380.8
023,2026-12-23,7cd01ee (flow) and working tree,whole sign-off FAIL on record only (chains ordered by clock net; hold buffers 4850 to 2732),51.8,0.0,8.2,0,0,7218.2
024,2026-12-23,6416b83 (clean clone),whole sign-off PASS (make signoff --record; die area goal 16127 of 16130; final DEF equal to run 023),51.8,0.0,8.2,0,0,7218.2
025,2026-12-23,run 023 layout (final DEF equal),drc alone with seeds 10 to 15: pass,,,,,0,
026,2026-12-23,bb75383 (flow) and working tree,whole sign-off PASS (make signoff --record; port buffers at their pins; view check pass),45.9,0.0,11.1,0,0,7258.9
027,2026-12-23,run 026 layout,drc alone with seeds 10 to 15: pass,,,,,0,
028,2026-12-23,3356ff4 (clean clone),whole sign-off PASS (make signoff --record; final DEF equal to run 026; view check pass) and signoff run --release PASS,45.9,0.0,11.1,0,0,7258.9
029,2026-12-23,bba4100 (clean clone; release 1.0),whole sign-off PASS (make signoff --record; final DEF equal to run 026; own checks and view check pass) and signoff run --release PASS,45.9,0.0,11.1,0,0,7258.9
030,2026-12-23,1956f56 and working tree,release 1.1 ECO layout with repair on the whole design (flow report; 27 hold buffers padded standing endpoints),-33.9,-1205.1,11.5,,0,
031,2026-12-23,abc976e,release 1.1 ECO sign-off PASS (make eco-signoff --record; repair held to new cells; chains 724/725),45.9,0.0,7.0,0,0,7262.6
032,2026-12-23,4ed21ef,release 1.1 ECO sign-off PASS (make eco-signoff --record; ECO hold margin 10 ps; own checks pass),45.9,0.0,10.6,0,0,7262.7
033,2026-12-23,4ed21ef (clean clone),whole sign-off of 1.0 and the 1.1 ECO: both SIGNOFF PASS (make signoff --record; 1.0 final DEF equal to run 029; ECO DEF equal to run 032; own checks pass on both),45.9,0.0,10.6,0,0,7262.7
034,2026-12-23,82f824a (clean clone; release 1.1),whole sign-off of 1.0 and the 1.1 ECO: both SIGNOFF PASS (make signoff --record; 1.0 final DEF equal to run 029; ECO DEF equal to run 032; own checks pass on both) and ECO signoff run --release PASS,45.9,0.0,10.6,0,0,7262.7
035,2026-12-23,db4e2c6 and working tree,grade synthesis at 1.000 ns with LVT+RVT / LVT / LVT+RVT+SLVT logic (estimate missed by 32 / missed by 4 / met; SLVT chosen),,,,,,
036,2026-12-23,db4e2c6 and working tree,grade attempt 1: 1.0 flow with SLVT (flow final report; port hold cause 1.03% over its 1.0% budget),16.5,0.0,11.5,0,0,7194.3
037,2026-12-23,run 036 layout,grade signoff --only slack electrical clocks: pass,,,,,,
038,2026-12-23,run 036 layout,grade whole sign-off: 29 passed; record failed (written only with --record),24.1,0.0,11.0,0,0,7194.3
039,2026-12-23,working tree,grade trial: hold trim on the routed layout (port cause 1.06%; taken back),16.5,0.0,11.5,0,0,7174.3
040,2026-12-23,working tree,grade trial: hold margin 6 ps and BUFx2 alone (port cause 1.15%; taken back),23.8,0.0,11.0,0,0,7204.1
041,2026-12-23,working tree,grade trial: hold margin 6 ps (port 896 buffers 75.7 um2; taken back),,,,,0,
042,2026-12-23,working tree,diagnosis: tree stage's pre-hold database repaired in a new session: 1567 hold buffers against 1759 in the stage,,,,,,
043,2026-12-23,working tree,grade: hold repair behind the tree in its own session (port cause 0.98%; target check pass),30.6,0.0,11.5,0,0,7187.1
044,2026-12-23,run 043 layout,grade whole sign-off: 29 passed; record failed (written only with --record),38.4,0.0,11.4,0,0,7187.1
045,2026-12-23,run 043 layout,grade view check: FAIL dma_cpl_data[4] by up to 3.4 ps (port net routed 70 um),,,,,,
046,2026-12-23,aa44e70,grade: detoured port nets routed again in the ECO stage; view check pass (0.95 ps); own checks pass; final DEF e404b3af,30.6,0.0,11.5,0,0,7187.1
047,2026-12-23,run 046 layout,grade drc alone with seeds 10 to 15,,,,,,
048,2026-12-23,aa44e70 (clean clone),make signoff --record of 1.0 and the 1.1 ECO and the grade (58 min 35 s): three SIGNOFF PASS; own checks pass for 1.0 and 1.1 and fail for the grade in check-targets (skew schedule section 8.2 committed later); DEFs 7631582e 3e5dea26 e404b3af,38.4,0.0,10.9,0,0,7187.1
049,2026-12-23,e444b00,grade testbench: time-base slip in the stale-block phase; sign-off --only mutants 29 of 30 (mutant 10 caught by fitcause) and --only bench pass; 16 mutant cases fail,,,,,,
050,2026-12-23,75edc66 (clean clone),make signoff --record of 1.0 and the 1.1 ECO and the grade (55 min 6 s): three SIGNOFF PASS with own checks passing; DEFs 7631582e 3e5dea26 e404b3af unchanged,38.4,0.0,10.9,0,0,7187.1
051,2026-12-23,0ec7669 working tree,place,,,,,,
052,2026-12-23,0ec7669 working tree,final,16.1,0.0,5.2,0,0,7340.8
053,2026-12-23,0ec7669 working tree,cts,,,,,,
054,2026-12-23,0ec7669 working tree,final,23.4,0.0,10.2,0,0,7479.4
055,2026-12-23,working tree after 4f29d0e,final,33.0,0.0,11.4,0,0,7352.2
056,2026-12-23,run 046 tree database,cts,,,,,,
057,2026-12-23,run 055 flow without spares,final,24.6,0.0,11.0,0,0,7187.5
058,2026-12-23,run 055 layout,signoff: 28 passed; frozen not run (1.0 layout rebuilding) then passed alone; record without rows,39.7,0.0,10.9,0,0,7352.2
059,2026-12-23,run 055 layout,signoff drc alone with seeds 10 to 15: pass,,,,,,
060,2026-12-23,run 055 layout copy,metal-only ECO rehearsal: 3 nets rerouted; sign-off timing drc lvs routing pass; frozen pass without M1 held,33.0,0.0,11.4,0,0,7352.2
061,2026-12-24,7ae374a (clean clone),make signoff --record of 1.0 and the 1.1 ECO and the grade and 1.3 (73 min 12 s): four SIGNOFF PASS with own checks passing; DEFs 7631582e 3e5dea26 e404b3af 549ec57f,39.7,0.0,10.9,0,0,7352.2
062,2026-12-24,run 055 placement without S5,tree to final stages in a scratch folder: port hold buffers 1001 (1.12%) against 671 with S5; variation between placements from the two entry trees,20.9,0.0,10.7,0,0,7376.6
063,2026-12-24,6d54e5b to fea4022 and working tree,metal-only ECO of 1.4 on the 1.3 layout: held route of 49 nets on M2 to M4; 19 spares; 0 cells changed; flow slack before 33.0 after 32.4,32.4,0.0,11.4,0,0,7352.2
064,2026-12-24,fea4022 layout (DEF d7cba33e),signoff --only logic timing layout decks: 22 passed; frozen 14 of 14 with V5 to M9 held; equiv and rtl pass,39.2,0.0,10.9,0,0,7352.2
065,2026-12-24,1fe0378,signoff --only lock design function goals: bench 17 of 17; coverage 98.8 and 97.3%; mutants 29/30 and 19/20; goals not measured in a partial run,,,,,,
066,2026-12-24,c436ac2 (clean clone),make signoff --record: stopped after 1.0's SIGNOFF PASS to restart at the final commit,,,,,,
067,2026-12-24,34b249c (clean clone),make signoff --record of 1.0 to 1.4 (70 min 27 s): five SIGNOFF PASS with own checks passing; DEFs 7631582e 3e5dea26 e404b3af 549ec57f d7cba33e,39.2,0.0,10.9,0,0,7352.2
068,2026-12-24,03df47b (1.4 layout d7cba33e),signoff --only power and power breakdown of 1.4: 42.166 mW; macros 33.872 (clock pins 18.830); standard cells 8.295,,,,,,7352.2
069,2026-12-24,03df47b (1.4 layout d7cba33e),signoff --only drc with seeds 10 to 21 on 1.4: every draw passes; with the default draw 152 of 189 windows; 48 of 48 routed touched nets drawn,,,,,0,7352.2
070,2026-12-24,03df47b and working tree,synthesis with its own clock gating on the 1.4 RTL: 49 gates for 219 bits; not taken,,,,,,
071,2026-12-24,3158134,first 1.5 layout: macro clock gates sized ICGx1 to ICGx8DC; S1 and S2 planned 20 ps later; signoff --only power 27.034 mW,,,,,,
072,2026-12-24,55f0fc3 and working tree,1.5 placement with the ring words gate: ring output register 37 to 39 um from its island; no room for island gates_1_0; fixed by middle islands and a 14 um search,,,,,,
073,2026-12-24,1eda0b6,1.5 layout with both gates: S5 worst sink 21.6 ps off plan (over 20); hold buffers 3.10%,28.1,0.0,10.7,0,0,
074,2026-12-24,1eda0b6 and working tree,clock trees without BUFx12 from the run 073 placement: 989 clock buffers against 869; 4.00 against 4.03 mW clock power; not taken,,,,,,
075,2026-12-24,1eda0b6 (1.4 layout d7cba33e),idle power of 1.4 (signoff --only power on the idle run): 41.243 mW,,,,,,7352.2
076,2026-12-24,22f2623 and working tree,1.5 layout with each entry gate on its own branch (ICGx4): S5 worst sink 25.6 ps off plan; port hold buffers 1.16%; not taken,26.5,0.0,10.7,0,0,
077,2026-12-24,22f2623 and working tree,1.5 layout with stray entry registers moved back: S5 10.2 ps off plan; sign-off 28 passed and electrical failed (scan enable tree 377 ps slew); power 26.434 mW; idle 21.773 mW,23.0,0.0,8.9,0,0,7368.3
078,2026-12-24,4de1fe7 and working tree,1.5 final layout (DEF b4eefb64) with the scan enable tree repaired: sign-off 29 passed (record before --record); own checks pass; DRC seeds 10 to 15 pass; idle 1.4 41.243 and 1.5 21.773 mW; function checks again with the ring words phase,23.0,0.0,8.4,0,0,7368.4
079,2026-12-24,c67296f (clean clone),make signoff --record of 1.0 to 1.5 (94 min 33 s): six SIGNOFF PASS with own checks passing; DEFs 7631582e 3e5dea26 e404b3af 549ec57f d7cba33e b4eefb64,23.0,0.0,8.4,0,0,7368.4
080,2026-12-25,b1500c5 before its clocks,1.5 testbench phase check on the round clocks: all twelve runs at 1.000 ns fail it (rr_clk 1 of 50 phases); all twelve at 1.176 ns pass,,,,,,
081,2026-12-25,b1500c5 with 10.007 and 8.003 ns,1.5 testbench with edges on both parities: fitcause fails on a move one cycle late (edges in one time step); dma seed 2 fails the event check,,,,,,
082,2026-12-25,b1500c5,1.5 testbench at 10.006 and 8.006 ns: fitcause 1.000 ns fails the stale-block check (Verilator); dma 1.000 ns fails the event allowance (project's simulator); other runs at both periods pass,,,,,,
083,2026-12-25,b1500c5,1.5 sign-off on the rebuilt layout (DEF b4eefb64 = run 078): 26 passed; bench holds the listed miss; coverage and mutants not judged; gatesim failed on fitcause (synthesized netlist) and dma seed 2 (final netlist) not yet listed; power 26.424 mW,23.0,0.0,8.4,0,0,7368.4
084,2026-12-25,d3434ac,1.5 sign-off again with the two gate-level misses listed,23.0,0.0,8.4,0,0,7368.4
