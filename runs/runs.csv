run,date,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells,note
M001,2026-12-22,52d2cc7,model,,,,,,,,"sweep model: plan mapping 3 of 8 grants, octave 0 turned 8 of 8"
S001,2026-12-22,127ca48,synthesis,,,,,,9445,68814,"first synthesis, HALO_COLS 4, 15,992 flops, LVT and RVT"
S002,2026-12-22,127ca48,synthesis,,,,,,,65266,"trial at HALO_COLS 2, 14,400 flops"
S003,2026-12-22,127ca48,synthesis,,,,,,,74228,"trial at HALO_COLS 8, 18,040 flops"
P001,2026-12-22,c6b1a44,3_place,-11.1,-80.0,-12.2,,,11772,70413,"trial placement at SS with the flow SDC; hold at FF before the tree"
I001,2026-12-22,c6b1a44,3_place,,,,,,11772,70413,"IR estimate on P001: VDD 1.17%, VSS 1.20% (typical, 20% activity, 3.5 mW a macro, bumps)"
F001,2026-12-22,e57db28,function,,,,,,,,"signoff lock design bench coverage mutants: all pass, 29 of 30 and 19 of 20 mutants"
C001,2026-12-22,79e15a0,4_cts,-30.6,-553.6,-59.4,,,13406,,test_mode setup left out after the tree; align entry gates delayed; 14008 hold buffers
G001,2026-12-22,d46d1bb,5_1_grt,-277.3,-173002.1,-56.6,0,,13452,91357,"global route with 0.25 on M2 to M7: detours cleared the overflow and cost 380 ps; not routed further"
G002,2026-12-22,e3b4cef,5_1_grt,-55.2,-3588.6,1.9,0,,13341,90151,"global route with 0.1 on M2 to M7: no overflow, hold met at SS and FF, 269 setup endpoints left"
R001,2026-12-22,487d41b,5_2_route (stopped),,,,,13,,,"detailed route on G002 with the macro move: 13 violations from iteration 5 to 43, stopped at the session's end; no routed database"
G003,2026-12-22,7b9c068,5_1_grt,-31.2,-2068.0,-0.3,0,,13155,87663,"rebuilt from synthesis with the macros on the M4 tracks from the floorplan: no overflow; port registers of func ports within 26 ps of the mean at SS"
R002,2026-12-22,b2f8b60,6_final,-35.3,-4781.6,-6.5,0,13,13155,87663,"detailed route on G003: 13 M4 spacing markers at macro abutments; final stage without repair; flow extraction"
V001,2026-12-22,f73d6b4,signoff,-35.3,-5967,-6.5,,,13155,87663,"first full sign-off: 21 pass; routing, drc, lvs failed on router patches lost to extraction; slack, clocks, electrical, ir"
V002,2026-12-22,5ef542d,signoff,-35.3,-5967,-6.5,,13,13155,87663,"full sign-off on the corrected final views: 23 pass; DRC and LVS pass; slack, clocks (50.1 ps), slew, VSS drop 5.17%, 13 M4 markers pending"
V003,2026-12-22,449709d,signoff,-35.3,-5967,-6.5,,13,13155,87663,"V002 database with signoff/pending: SIGNOFF OPEN, 24 pass, 5 open on their pending rows"
F002,2026-12-23,6963b74,function,,,,,,,,"bench, coverage, mutants pass; tall now catches octave 1 dropped from rows_complete; 29 of 30 and 20 of 20 mutants"
G004,2026-12-23,48219b5,5_1_grt,-7.9,-52.5,1.5,0,,13034,88495,"macro gap 0.480 um, M8/M9 at 5.4 um, ungated chain ends: no overflow, input paths into u_agu.limits worst"
R003,2026-12-23,48219b5,6_final,-21.4,-173.9,-8.8,0,0,13034,88495,"detailed route on G004: 0 violations; final stage without repair (ECO=1 stopped on EST-0104); flow extraction"
V004,2026-12-23,4cc3406,signoff,-27.6,-751,-8.8,,0,13034,88495,"full sign-off on R003: 23 pass; routing, DRC, LVS, IR (VDD 1.84%, VSS 2.21%) and port skew pass; setup SS, hold all corners, slew SS pending"
R004,2026-12-23,e58ea56,6_final (stopped),,,,,1029,,,"ECO repair on R003: 32 slew, 2 setup and 183 hold buffers, 529 cells; detailed route stopped in its third pass on DRT-1231 (two untouched pins without access)"
R005,2026-12-23,c1eba05,6_final (stopped),,,,,1169,,,"ECO repair with SLVT on R003: 59 Vt swaps (setup +8.5 ps own), 184 hold buffers (+5.0 ps), 571 cells; incremental detailed route stopped in its third pass on DRT-1231, the pins of R004"
R006,2026-12-23,cb2a1e4,6_final,2.4,0.0,-2.2,,0,13074,89003,"ECO repair of R005, then every signal net routed again on the global route guides: 0 violations in 82 min; port reference pin picked before the extraction (17 ps optimistic on inputs)"
V005,2026-12-23,cb2a1e4,signoff,-14.6,-103,-2.2,,0,13074,89003,"full sign-off on R006: 26 pass; setup SS -14.6 ps (43), hold FF -2.2 ps (3), slew SS 7 pins pending; hold SS and TT now pass"
R007,2026-12-23,8846d01,6_final,-0.8,-1.1,2.7,,0,13266,91593,"ECO repair on the extraction's port reference pin, slew margin 5%, hold margin 10 ps: 3,255 cells, every signal net routed again, 0 violations in 81 min"
V006,2026-12-23,8846d01,signoff,0.5,0,2.7,,0,13266,91593,"full sign-off on R007: 26 pass; setup and hold pass at every corner in both modes; slew SS 5 pins (worst 331.1 ps) pending"
H001,2026-12-23,09aa710,4_cts,-31.4,-685,-2.1,,,,,"hold cells by endpoint class: R007 18,427 (37.5% alignment entry scan inputs); after the tree stage 13,459 -> 5,457 with registered entry enables, leaf-ordered chains and SRAM clocks one buffer up"
R008,2026-12-23,e152bf3,6_final,12.6,0,2.7,,0,,91593,"trial on R007: Vt swaps on the final extraction, 28 for setup and 4 SLVT drivers for slew; not written back, no sign-off"
M002,2026-12-23,e6b2236,model,,,,,,,,"ECO A guard: four readings all 5 of 8 against 7 (free adopted: 99.19%, write waits at most 2 losses)"
R009,2026-12-23,aaa8d9f,6_final,12.3,0,7.2,0,0,12699,82080,"rebuilt base: 701,001 um routed, final repair 1,519 cells and 39 Vt swaps on the final wires, 7,730 hold cells; no sign-off yet"
E001,2026-12-24,23df91a,netlist ECO,,,,,,,,"change lists on the 4_cts netlist: ECO A 2,192 and ECO B 1,626 added cells (limit 500), 84 and 28 endpoints wrong on fresh vectors; no revision built"
E002,2026-12-24,23df91a,synthesis,,,,,,22516,71029,"ECO hooks at synthesis: best change lists ECO A 1,819 and ECO B 1,504 added cells (limit 500); scratch transplant on grant hooks gives ECO A 283 cells, ECO B 2,363; timing of the hooks not measured"
R010,2026-12-24,e172c2e,6_final,12.3,0,7.2,0,0,12699,82080,"clean-checkout rebuild: every stage equals R009 (701,001 um, 0 violations; final 1,519 cells changed, 39 Vt swaps); final and GDS run after a stop before the final stage"
T001,2026-12-24,9dd420e,revision stage,,,,,,,,"revision stage on R010 5_3_fill with a hand-made change list: edits, chains, placement and repair run; stopped at routing by its clock check in three trials, two causes fixed, one open; routing not reached"
E003,2026-12-24,ddfd845,change list,,,,,,,,"change lists in rounds from E001's cone lists: ECO A 5,070 and ECO B 3,145 added cells, both agree on build and fresh vectors; equiv_simple leaves 71 ECO B registers unproven"
V007,2026-12-24,e172c2e,signoff,10.7,0,7.2,,0,12699,82080,"full sign-off on R010 from a clean checkout: SIGNOFF PASS ptm-base, 28 passed; slew SS 0 pins (worst 309.6 ps); own checks pass"
T002,2026-12-24,699a79e,revision stage,-1883.5,-752950.5,-31.6,,,,,"make revision-eco_b on the R010 base: 3,145 added cells agree on fresh vectors; first start stopped at placement (eco_68), fixed; second start placed all cells, WNS -1883.5 ps after the edit, repair stopped on RSZ-3006 (dont-touch registers)"
W001,2026-12-24,e172c2e,views,10.7,0,7.2,,,,,"make views on the R010 base: LEF, Liberty at SS, TT and FF, netlist, GDS, SPEF, SDCs; func and shift worst slacks at every corner; port timing table generated"
T003,2026-12-24,a49643b,detailed route,-11.6,-11.6,,0,,,,"ECO B: patch depth rule (3,244 cells, deepest input 23 levels as in the base); repair to -11.6 ps before route with registers kept; two routes stopped on DRT-1231 at 40% of the first pass, 39 GB, next to a repair buffer; ECO A 5,942 cells, stopped in its setup repair for memory"
T004,2026-12-25,2eb007f,detailed route,7.8,0.0,,0,,,,"change lists checked by sign-off's equivalence check before layout: 59 ECO B and 68 ECO A registers differed, strict cone copies pass it at 4,340 and 6,886 added cells; ECO B repairs to +7.8 ps before its route (GRT-0703 fixed by routing globally after the repair); DRT-1231 again at the same base pin, retry passed it, route stalled at 5,084 violations after 8 iterations (50,340 after the first pass, 56,000 um more wire than the base) and was stopped; ECO A -1,372.1 ps after design repair, stopped for memory"
T005,2026-12-25,36ca3e5,detailed route,7.8,0.0,,0,403,,,"ECO B route of the changed nets only: kept nets without guides reached 3,911 violations in two passes and stopped on kept flip-flop pins (DRT-1231); kept nets held as special nets reached 354 in ten passes without a stop, then the router crashed writing access points back on the base's stored ones; with those removed the first round ended at 403 after seven passes and a second round of 416 nets found the held nets' wires removed by the write-back and stopped (DRT-0218); ECO A repairs to -450.1 ps at SS before its route"
T006,2026-12-25,39db5ba,detailed route,,,,,,,,"held route tried on the stock ASAP7 gcd of OpenROAD-flow-scripts (431 nets), not on the block, and the revision stage not rerun: the old hold lost all 423 held wires and its second round stopped (DRT-0218); with wires detached during the route all kept wires survive, but a second detailed_route in one session stops (DRT-0218, the router reads the design once per session); each route now runs in a session of its own and only the routed nets' wires are copied back: two trials, 413 to 427 nets held, every held wire unchanged, every changed net routed, check_drc found no marker beyond the 5 of the unchanged base, write_db and read_db kept all 431 wires"
M003,2026-12-25,6fe940e,model,,,,,,,,"ECO A input sweep (source holds 0 to 4 beats at the frame offer, passes restart on a new tile row): free 4 of 8, 98.91%; base 8 of 8; spare and displaced guard designs 5 of 8 on both sweeps, patch unchanged"
R011,2026-12-26,e8e64be,6_final,12.5,0,2.8,0,0,12757,82790,"base rebuilt with the register side's mend in an empty build folder: synthesis 69,353 cells; 704,540 um, 0 violations; final 1,399 cells changed, 9 Vt swaps, 8,359 hold cells; 4 h 15 min at 8 threads"
V008,2026-12-26,e8e64be,signoff,12.5,0,2.8,,0,12757,82790,"sign-off of R011: SIGNOFF PASS ptm-base, 28 passed; slew SS 0 pins (worst 300.8 ps); own checks pass, synchronizer skew included"
W002,2026-12-26,e8e64be,views,12.5,0,2.8,,,,,"make views on the R011 base: LEF, Liberty at SS, TT and FF each in a session of its own, netlist, GDS, SPEF, SDCs; func worst slacks equal V008 at every corner; port timing table generated"
T007,2026-12-26,9096da9,revision stage,-16.8,-45.3,,0,,,,"ECO B started on the R011 base: change list 4,382 added cells, simulation agrees on build and fresh vectors; placement retry placed the one register that the first pass could not (DPL-0036); repair to -16.8 ps at SS, global route without overflow; stopped by the session end in the first round of its held route"
M004,2026-12-26,96edd53,model,,,,,,,,"ECO A guard takes the word that no port that lost lately asks for: 5 of 8 in the phase sweep and in the input sweep widened to 150 runs with staggered starts (first built guard: 4), 98.92%; testbench grant_sweep, 40 runs: base 8, earlier guard 4, guard now 5; stall model with either offered word 105,574 states without error; pre-layout -24.7 ps from the lane requests (base -2.6)"
