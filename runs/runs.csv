run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001-lanes-16,2026-12-20,716180c+,synthesis,-0.391,-357.6,,,,19122,103582,FIELDS_PER_CYCLE=16; ideal clocks before repair; area includes the ten macros
001-lanes-24,2026-12-20,716180c+,synthesis,-0.468,-719.3,,,,20850,118926,FIELDS_PER_CYCLE=24
001-lanes-32,2026-12-20,716180c+,synthesis,-0.697,-1107.0,,,,22733,135906,FIELDS_PER_CYCLE=32
001-lanes-16-reworked,2026-12-20,716180c+,synthesis,-0.121,-19.0,,,,16948,83661,reworked packer; FIELDS_PER_CYCLE=16
001-lanes-24-reworked,2026-12-20,716180c+,synthesis,-0.166,-95.5,,,,17080,84269,reworked packer; FIELDS_PER_CYCLE=24
001-lanes-32-reworked,2026-12-20,716180c+,synthesis,-0.092,-13.4,,,,17157,84693,reworked packer; FIELDS_PER_CYCLE=32
002-equivalence,2026-12-20,716180c+,synthesis,-0.442,-478.8,,,,19147,103702,synthesized and placed netlists proved equal to the RTL; one changed gate refused
003-first-placement,2026-12-20,716180c+,placement,-0.055,-0.556,0.026,0,,,120330,func mode at placement; early sign-off of all four modes passes
004-crossings,2026-12-20,716180c+,placement,,,,,,,120330,crossings 13 of 14 (lockup after a reset synchronizer's first stage); structure 5 of 6 (lockups then unlisted)
005-ci,2026-12-20,716180c+,placement,,,,,,17078,84150,make ci from a fresh copy passes in 23.5 min; early sign-off PARTIAL with all its checks passing
004-crossings-reworked,2026-12-20,716180c+,placement,,,,,,,,crossings 14 of 14 and structure 7 of 7 on the reworked RTL's placement
006-final-rtl,2026-12-20,c1e14d3,synthesis,-0.039,,,,,19461,102894,two-beat compactor; flat synthesis; 105764 cells with units kept
007-placement-func,2026-12-20,c1e14d3,placement,-0.0063,-0.0063,0.0266,0,,,111959,func at placement; trial global route -0.013 WNS; die 154.44 x 308.88 um; utilization 47.3%
007-placement-capture,2026-12-20,c1e14d3,placement,-0.0063,-0.0063,0.0266,0,,,111959,capture at placement; trial global route -0.0109 WNS
007-placement-mbist,2026-12-20,c1e14d3,placement,-0.0063,-0.0063,0.0266,0,,,111959,mbist at placement; trial global route -0.013 WNS
007-placement-shift,2026-12-20,c1e14d3,placement,0.7581,0,-0.0074,0,,,111959,shift at placement; hold before clock tree and repair
008-bench-mutants,2026-12-20,fdc160f,rtl,,,,,,,,all twelve bench runs pass; mutants pass with three survivors
009-ci,2026-12-20,0883675,placement,,,,0,,,102894,make ci from a fresh clone passes in about 26 min
010-first-route,2026-12-20,8f0e43b,detailed route,,,,,635,,,first detailed route; markers at the unmirrored egress macros' pins; cleared by the M5 track offset of the macros
010-route-cts,2026-12-20,8f0e43b,clock tree,0.0303,0,0.0149,,,,,second pass; flow estimate on placement wires; SS setup and FF hold
010-route-groute,2026-12-20,8f0e43b,global route,0.0529,0,0.0150,0,,,,after repair on global route wires
010-route-final,2026-12-20,8f0e43b,routed,0.0586,0,0.0154,0,0,,,flow extraction after the repair round; 0 router markers
011-signoff-timing-func,2026-12-20,8f0e43b,routed,0.0529,0,0.0149,,,,,sign-off timing func: SS setup; hold worst over SS/TT/FF (FF)
011-signoff-timing-shift,2026-12-20,8f0e43b,routed,0.7832,0,-0.1616,,,,,sign-off timing shift: 160 hold misses between register port and core at SS
011-signoff-timing-capture,2026-12-20,8f0e43b,routed,0.0529,0,-0.0004,,,,,sign-off timing capture: 3 hold misses at FF on observation flops' scan paths
012-frozen-route,2026-12-20,8e8fd0d,routed,0.0344,0,0.0142,0,0,,104913,frozen RTL and outline; flow extraction; synthesis cells in the cells column
013-own-figures,2026-12-20,8e8fd0d,routed,,,,,,,124440,clock skew clk 46.7 ps SS; IR worst 1.76% (BIST group 1 VDD); SLVT 3.38% of 124440 cells
014-full-signoff,2026-12-20,8e8fd0d,routed,0.0308,0,-0.0116,0,4,47703,126000,whole sign-off: fails slack (shift hold scan_in[6]) electrical (port buffers) drc (V0.M1.AUX.3 x4); WNS over modes at SS (capture); area is the die
015-repaired-route,2026-12-20,3f5b87a,routed,0.0252,0,0.0149,0,0,47703,126064,port buffers on scan and test pins; signals from M2; shift hold on global routes; flow extraction
015-ci,2026-12-20,9105f5b,placement,,,,0,,,,make ci from a fresh clone passes in 12 min 42 s beside a whole sign-off run
016-whole-signoff,2026-12-20,3f5b87a,routed,0.0331,0,0.0096,0,0,47703,126064,whole sign-off: slack drc power ir sdc constrained exceptions pass; fails electrical (4 scan_in without buffer) and clocks (slew 92 ps at TT on leaves with macro clock pins)
017-port-buffers,2026-12-20,adad5fb,routed,0.0146,0,0.0140,0,,47703,,partial sign-off: electrical (port buffers) and slack pass
018-macro-clock-sinks,2026-12-20,6425644+,routed,0.0334,0,0.0160,0,,47703,,macro clock pins made sinks of the clock tree; own clock slew at TT worst 33.4 ps routed with 0 of 17019 pins over 60 ps; setup and hold from the flow's extraction; partial sign-off slack and electrical pass
019-scan-order,2026-12-20,6425644+,routed,0.0134,0,0.0120,0,,47703,118619,chains ordered by clock leaf after the clock tree; partial sign-off: slack and electrical pass; hold buffers 10191 to 3808 (6914 to 406 on scan inputs)
020-ci,2026-12-20,e6dd5d7,placement,,,,0,,,,make ci from a fresh clone passes in 19 min 4 s on a loaded machine; mutants 100% and 100%
021-whole-signoff,2026-12-21,51252f4,routed,0.0440,0,0.0149,0,0,47703,119171,whole sign-off: 28 checks pass (slack clocks drc lvs ir routing audits goals); fails electrical (6 pins over 320 ps slew at SS; cfg_rst_n without port buffer); two earlier attempts stopped (disk full; out of memory); drc seeds 2 and 3 pass
023-electrical-r24,2026-12-21,806f9f8,routed,0.0451,0,0.0144,0,,47703,118681,slew repaired in scan shift at global route and on extracted wires (new stage 9_eco_test); port buffer of cfg_rst_n kept; R24 continuation rule in the RTL; partial sign-off slack electrical bench power placement size pass; mutants and coverage pass; record rewritten for 13 figures
025-ci,2026-12-21,c855259,placement,,,,0,,,,make ci from a fresh clone passes in 12 min 29 s beside the release run's own scripts; mutants 30 of 30 and 20 of 20
024-release,2026-12-21,438867b,routed,0.0453,0,0.0144,0,0,47703,118681,release run from a fresh clone (make signoff SIGNOFF_FLAGS=--release): SIGNOFF FAIL on record alone (excepted_endpoints 1298 against 1304 recorded from the layout of 021); 29 checks pass incl. electrical slack clocks drc lvs ir routing audits goals; signoff 1 h 53 min
026-release,2026-12-21,28dc7f5,routed,0.0451,0,0.0144,0,0,47703,118681,release 1.0 from a fresh clone on a new machine (make signoff SIGNOFF_FLAGS=--release): SIGNOFF PASS with 30 checks and nothing pending; own scripts pass; drc seeds 2 and 3 pass; make 3 h 56 min
027-ci,2026-12-21,28dc7f5,placement,,,,0,,,,make ci from a fresh clone on a new machine passes in 12 min 6 s beside the release run; mutants 30 of 30 and 20 of 20
027-ci-2,2026-12-21,17558a5,placement,,,,0,,,,make ci from a fresh clone passes in 9 min 1 s after the views excerpt fix; mutants 30 of 30 and 20 of 20
028-bist-drop,2026-12-21,f6256da,routed,,,,,,47703,118681,own drop of release 1.0's layout at SS TT FF with the BIST table read from the RTL: walk 1 2.42% VDD and walk 2 low 2.57% VSS at SS over 2.4%; five two-walk candidates all within; apart taken (2.04% VDD 2.37% VSS at SS)
029-eco-bist-groups,2026-12-21,e8384ae,routed,0.0453,0,0.0144,0,0,47703,118703,ECO of the BIST schedule on release 1.0's routed database (22 cells added 0 moved 199 nets rerouted): signoff --record -j 6 SIGNOFF PASS oen_bist_groups with 30 checks in 2 h 1 min (peak 28.7 GB); own scripts pass; BIST drop within 2.4% at SS TT FF
030-ci,2026-12-21,debabb5,placement,,,,0,,,,make ci from a fresh clone passes in 7 min 57 s with the ECO's make rules and scripts in place; mutants and coverage of release 1.0's level
031-release-1.1,2026-12-21,cfefc5b,routed,0.0453,0,0.0144,0,0,47703,118703,release 1.1 from a fresh clone (make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 OWN_JOBS=2): SIGNOFF PASS oen (30 checks) and oen_bist_groups (31 checks) with nothing pending in 3 h 7 min; peak 27.5 GB for one sign-off run; own scripts pass on the ECO layout and on release 1.0 all but ir-bist at SS; schedule mutants 14 of 14 killed
032-ci,2026-12-22,7fd414f,placement,,,,0,,,,make ci from a fresh clone with an empty HOME passes in 6 min 59 s after the release 1.1 records; mutants 30 of 30 and 20 of 20
033-release-1.2,2026-12-22,a5ccb56,routed,0.0368,0,0.0143,1,0,47703,118510,release 1.2 sources and the grid fed at one 50 um bump array: flow's extraction setup and hold; sign-off --record -j 8 had passed lock to corners (23 checks incl. slack 84 of 84 and ir 1.50% VDD 1.77% VSS) with the constraint audits clocks routing goals record still running at hand-over; own scripts all pass; own drop at most 2.14% VDD 2.36% VSS (BIST SS)
033-macro-straps,2026-12-22,a5ccb56+,routed,0.0081,0,0.0152,1,0,47703,,the same with M5 at 1.35 um and M7 at 2.7 um over the macros (BIST SS VSS 1.92% on release 1.1's layout): 28.7 ps of setup lost; not taken
034-ci,2026-12-22,affcdc2,placement,,,,0,,,,make ci from a fresh clone with an empty HOME passes in 35 min 33 s beside a whole sign-off run; coverage 100% lines 99.30% branches; mutants 30 of 30 and 20 of 20
036-ci,2026-12-23,d7193fe,placement,,,,0,,,,make ci from a fresh clone with an empty HOME passes in 44 min 3 s at nice 19 beside a whole sign-off run; coverage 100% lines 99.58% branches; mutants 30 of 30 and 20 of 20
035-release-1.3,2026-12-23,db22eaf,routed,0.0412,0,0.0149,2,0,47703,118360,release 1.3 sources (R37 to R39 mended): sign-off --record -j 8 had passed lock to corners (22 checks incl. slack 84 of 84 and corners 17 of 17) with ir VSS and the constraint audits clocks routing goals record still running after 3 h 30 min; WNS and hold from its own timing; flow's extraction +28.9 and +15.0 ps; own scripts all pass
037-release-1.4,2026-12-28,63714fd,routed,0.0556,0,0.0147,2,0,47703,119048,release 1.4 sources (R40 and R41 mended): sign-off --record -j 10 from a build filled this session; all checks reported pass but gatesim 23 of 24 (tap on the routed netlist: the bench shifted the chains without a register port reset); WNS and hold from its own timing; flow extraction +48.8 and +15.0 ps; own scripts all pass
038-ci,2026-12-28,3e527d3,placement,,,,0,,,,make ci from a fresh clone with an empty HOME passes in 37 min 45 s at nice 19 beside a sign-off run; bench 17 of 17; coverage 100% lines 99.59% branches; mutants 30 of 30 and 20 of 20
039-gatesim,2026-12-28,f401934,routed,,,,,,,,sign-off --only gatesim on the release 1.4 layout with the bench resetting the register port after scan shift: 24 of 24 netlist runs pass; the pending row for the tap run removed
