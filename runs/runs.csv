run,rtl,stage reached,setup wns func ps,setup wns shift ps,tns ps,hold wns ps,placement overflow,global route overflow,drc,std cell area um2,std cells,note
r1,stand-in generator,place,+5.3,+347.7,0,+12.0 slow,not recorded,not run,not routed,5164.1 (synth),33522 (synth),"Flow shake-down on the units that had landed, with a stand-in generator."
r2,all units,place,+350.9,+438.3,0,+17.3 slow,not recorded,not run,not routed,6868.7,39134,Flow constraints missed by 840.9 ps from scan_en to every SE pin. 7142 flip-flops were upsized to x4 and 12.7% of the cells were SLVT.
r3,all units,place,+332.5,+431.6,0,+12.0 slow,not recorded,not run,not routed,not measured,not measured,"A fan-out limit of 24 gave scan_en a tree, which still missed by 862.1 ps from one clock to the other domain."
r4,all units,place,+291.0,+385.1,0,+14.6 slow,not recorded,not run,not routed,5969.6,36577,scan_en timed in its own domain only. Repair found no setup miss. 0.4% SLVT.
r5,all units,place,+260.6,+310.0,0,+14.3 slow,0.0999,not run,not routed,5984.9,36554,Constraints by mode with the idle ports bounded. Supply pins at the strap ends. Drop estimate 5.08% VDD and 5.03% VSS.
r6,all units,place,+267.0,+351.6,0,+14.7 slow,not recorded,2 tracks on 2 edges,not routed,not measured,not measured,"M7 at 7.56 um, M5 0.312 um with 0.504 um over the SRAMs and band. Drop estimate 2.80% VDD and 2.86% VSS."
r7,all units,place,+263.8,+368.2,0,+14.6 slow,not recorded,not run,not routed,not measured,not measured,M5 base set widened to 0.408 um. Drop estimate 2.52% VDD and 2.63% VSS.
r8,all units,place,+270.8,+381.6,0,+14.1 slow,0.0998,3 tracks on 3 edges,not routed,5968.9,36556,Pins at the placer's default spacing. Drop estimate 2.51% VDD and 2.62% VSS.
r9,"all units, shadow bank updated",place,+311.9,+387.5,0,+14.7 slow +0.9 fast,0.0988,1 track on 1 edge,not routed,5980.9,36656,Synthesis gave 33533 cells (33523 standard cells) in 5178.9 um2. Drop estimate 2.21% VDD and 2.32% VSS. Proved equivalent to the RTL.
r10,"all units, shadow bank updated",sign-off,+216.1,+357.7,0,+30.5 slow +9.2 fast,0.0987,none (3 edges over the adjusted capacity),0,6415.4,41559,"First routed layout, figures of the flow's extraction. The router wrote the clock rule's double width back at the minimum width. Sign-off: 27 checks passed, mutants failed on the bench, record had no row yet."
r11,"all units, shadow bank updated",sign-off,+223.6,+375.0,0,+26.3 SS +9.1 FF,0.0987,none (3 edges over the adjusted capacity),0,6425.5,41689,"Current layout, sign-off figures. Clock rule with double spacing alone. Sign-off FAIL on mutants only (bench on the RTL as Yosys reads it). 64.7 mW, drop 1.88% VDD and 1.96% VSS. Figures recorded in runs/signoff.csv."
r12,"shadow bank entry select as multiplexers",sign-off,+223.6,+375.0,0,+26.3 SS +9.1 FF,0.0987,none (3 edges over the adjusted capacity),0,6425.5,41689,"Same layout as r11: the RTL change synthesized to a byte-identical netlist. Sign-off FAIL on mutants only: 22 of 30 caught over all modules (85% needed), 14 of 20 in control logic; 24 of 30 after three bench checks were added."
r13,"decoder root gate, chain tails (09176f3)",final,+265.6,+381.1,0,+20.3 slow +9.6 fast,not recorded,not recorded,not run,not measured,not measured,"Flow figures only. Not signed off: the review of the new gate found the observation input register loading while idle."
r14,"input register on accepted beats (55748ec)",sign-off,+285.4,+401.6,0,+21.7 SS +0.03 FF,not recorded,not recorded,0,6470.7,42078,"Idle power 4.0% of load (own check), scan outputs known after reset, mutants 28 of 30 and 16 of 20. Shift hold at FF +0.03 ps on scan_in[6]. Sign-off FAIL on a stale pending row and record."
r15,"scan input hold margin in the flow (b782269)",sign-off,+275.3,+377.1,0,+22.8 SS +8.9 FF,0.0994,none (5 edges over the adjusted capacity),0,6463.6,42083,"Hold at FF +8.9 ps in both modes. Idle power 3.9% of load, every own and view check passes. Sign-off FAIL on the stale mutants row and record only; both then cleared."
r16,"clean checkout of 829b804",sign-off,+275.3,+377.1,0,+22.8 SS +8.9 FF,0.0994,none (5 edges over the adjusted capacity),0,6463.6,42083,"make signoff from an empty build folder: SIGNOFF PASS, 29 checks, every own check and view check passes. Same figures as r15."
r17,"release 1.0 (f7ef1df)",sign-off,+275.3,+377.1,0,+22.8 SS +8.9 FF,0.0994,none (5 edges over the adjusted capacity),0,6463.6,42083,"signoff --release on the clean checkout of r16 at the release commit: SIGNOFF PASS, 29 checks."
r18,"unchanged (layout of r15, diagnosis)",trials after the tree,+266.9 (tree stage),not run,0,not run,not run,not run,not run,not measured,not measured,"Hold buffers of release 1.0 by kind, stage and cell; slack before repair; SRAM clocks 22.5 ps behind their launch at FF; hold movement up to 4.8 ps near the margin. Repair after the tree on the saved tree stage: 3625 hold buffers as released, 716 with delay cells, SRAM clocks ahead and a 5 ps margin."
r19,"unchanged (168414e)",sign-off timing,+293.6,not read,0,+0.8 FF (SS not read),not recorded,none (7 edges over the adjusted capacity),0,not measured,not measured,"SRAM clocks ahead, delay cells for hold, margin 7 ps, no padding of ends that meet it: 591 hold buffers at global routing. Sign-off slack only: hold +0.8 ps at FF in shift mode on scan_in[6]."
r20,"unchanged (9877a61)",sign-off,+289.1,+397.2,0,+11.7 SS +5.0 FF,0.0994,none (7 edges over the adjusted capacity),0,6148.7,38349,"Scan inputs 30 ps more hold margin in the flow. 575 hold buffers. Sign-off FAIL on record only (cell area 4.3% below the record); every own and view check passes."
r21,"clean checkout of 171177a",sign-off,+289.1,+397.2,0,+11.7 SS +5.0 FF,0.0994,none (7 edges over the adjusted capacity),0,6148.7,38349,"make signoff from an empty build folder: same figures as r20, FAIL on record only; then signoff --record wrote runs/signoff.csv."
r22,"release 1.1 (5d99460)",sign-off,+289.1,+397.2,0,+11.7 SS +5.0 FF,0.0994,none (7 edges over the adjusted capacity),0,6148.7,38349,"signoff --release on the clean checkout of r21 at the release commit: SIGNOFF PASS, 29 checks. 575 hold buffers."
r23,"release 1.2, first revision (scratch)",ECO global route,+125.3 then +234.9 (global route),+367.2,0,+5.6 FF,not recorded,none,not run,not measured,"272, then 253 added","Trials of the ECO script on a scratch copy: the reset's own inverter drove 49 loads at 500 ps slew; an INVx6 of its own and a NAND3 read merge gave 253 added cells, proved equal to that RTL."
r24,"release 1.2 (10c9e41)",ECO sign-off timing,+245.3,+397.2,0,+11.7 SS +5.3 FF,not recorded,none,0,6193.8,38606,"Carry flags of the peak pair after review row 35: 257 cells added. frozen failed on the clock tree's two new flip-flops; equiv, slack and clocks passed."
r25,"release 1.2 sources (c4641e3)",sign-off of sources,not run,not run,not run,not run,not run,not run,not run,not run,not run,"13 bench runs failed design (at most 12); with the counter cases in stall: bench 16 of 16, coverage 100% and 99.7%, mutants 28/30 and 17/20."
r26,"release 1.1 and release 1.2 (working tree)",sign-off,+245.3,+397.2,0,+11.7 SS +5.3 FF,0.0994,none (7 edges over the adjusted capacity),0,6193.8,38606,"signoff --record on both: SIGNOFF PASS 28 (release 1.1) and 29 (release 1.2, frozen held). Every own and view check of the ECO's layout passes; idle power passed when run again alone."
r27,"clean checkout of bd292db",sign-off,+245.3,+397.2,0,+11.7 SS +5.3 FF,0.0994,none (7 edges over the adjusted capacity),0,6193.8,38606,"make signoff from an empty build folder: release 1.1 PASS 29, release 1.2 PASS 30, figures as r26; release 1.2's idle-power check timed out in its build beside the r28 runs, then passed alone."
r28,"release 1.2 (working tree at 6b18014, build of r26)",release sign-off,+245.3,+397.2,0,+11.7 SS +5.3 FF,0.0994,none (7 edges over the adjusted capacity),0,6193.8,38606,"signoff --release on both configurations: SIGNOFF PASS 29 (release 1.1) and 30 (release 1.2)."
r29,"release 1.3 (c1617d5)",sign-off,+265.7,+437.1,0,+17.9 SS +3.7 FF,0.0987,none (42 edges over the adjusted capacity),0,6212.3,38668,"Folded RTL, tree-order re-stitch, 36 spare groups, pins from release 1.2's frame: 317 hold buffers (22 on hops between gate subtrees). Sign-off passed all but record (wire length 291,431 against 279,890 um recorded)."
r30,"release 1.3 with review rows 43 and 45 (scratch worktree)",route,+262.6,+407.7,0,+8.6 SS -1.5 FF,0.0987,none (46 edges over the adjusted capacity),0,6183.9,38512,"Spare groups kept off SRAM halos and root gates (31 groups) and cleaned chain heads: hold at FF -1.5 ps on a shift hop and 367 hold buffers; both changes taken back."
r31,"release 1.3 (working tree at 8da3393, layout of r29)",sign-off record,+265.7,+437.1,0,+17.9 SS +3.7 FF,0.0987,none (42 edges over the adjusted capacity),0,6212.3,38668,"Committed flow rebuilt r29's layout unchanged; every own and view check passed alone (idle power 1,410 s); check limits set from these times; signoff --record."
r32,"clean checkout of 6d91fb5",sign-off,+265.7,+437.1,0,+17.9 SS +3.7 FF,0.0987,none (42 edges over the adjusted capacity),0,6212.3,38668,"make signoff from an empty build folder with nothing else running: SIGNOFF PASS 30, every own and view check passed, exit 0 in 48 min 19 s; layout byte-equal to r29."
r33,"release 1.3 (clean clone at 6d91fb5, build of r32)",release sign-off,+265.7,+437.1,0,+17.9 SS +3.7 FF,0.0987,none (42 edges over the adjusted capacity),0,6212.3,38668,"signoff --release: SIGNOFF PASS 30."
r34,"release 1.4 trial ECO, stop winning over a write (working tree)","ECO route, partial sign-off",+266.3,+437.1,0,+17.9 SS +3.7 FF,not run (ECO),none,0,6212.3,38668,"Metal-only ECO on release 1.3's routed database with 12 spares; equiv, timing and frozen (after its start was moved to the DEF) passed. Reviewed: a stop winning made a restart depend on group timing."
r35,release 1.4 (working tree at a7c2523),sign-off record,+266.4,+437.1,0,+17.9 SS +3.7 FF,not run (ECO),none,0,6212.3,38668,"Write wins at the same edge; 30 touched and 5 more nets rerouted, no cell added, removed, moved or resized; only M1-M7 and V1-V6 differ. signoff --record on the ECO: SIGNOFF PASS 29; release 1.3's record run gave unchanged figures and --release PASS 30."
r36,clean checkout of b0612e4,"sign-off, both configurations",+266.4,+437.1,0,+17.9 SS +3.7 FF,0.0987 (base),none,0,6212.3,38668,"make signoff from an empty build and home folder: release 1.3 rebuilt byte-equal to r29 (SIGNOFF PASS 30), then the ECO (SIGNOFF PASS 30), eqcheck equivalent, 13 metal and via layers changed and no base layer, every own and view check passed on both; exit 0 in 6,972 s."
r37,release 1.4 (clean clone at f631b85 with the build of r36),release sign-off (ECO),+266.4,+437.1,0,+17.9 SS +3.7 FF,not run (ECO),none,0,6212.3,38668,"signoff --release on the ECO configuration: SIGNOFF PASS 30 in 1,068 s."
r38,release 1.5 sources (5164c62) with release 1.3's flow,global route,+206.9,+382.5,0,"+20.8 SS +6.0 FF func, -2.3 FF shift (SE pin)",not recorded,56 gcell edges over the adjusted capacity,not run,not recorded,34429 synthesized,"Baseline of the trials: 329 hold buffers at global route; the shift figure is a clock gate's SE pin, which sign-off holds by case analysis."
r39b,r38 with spare groups off the halos and four new kinds (591aee6),global route,+178.1,+364.9,0,"+15.7 SS +5.8 FF func, +4.0 FF shift",not recorded,49 gcell edges over the adjusted capacity,not run,not recorded,34429 synthesized,"31 groups, 558 spare and tie cells; 302 hold buffers."
r39a,r38 with new chain heads (7cf9201 and fe889ff),global route,+241.6,+403.4,0,"+21.8 SS +4.6 FF func, -2.6 FF shift (SE pin)",not recorded,52 gcell edges over the adjusted capacity,not run,not recorded,34429 synthesized,"Head distances 58 to 223 um (index-order cuts 62 to 223 um); chains 1,059 to 1,095 flops; 326 hold buffers."
r39c,r38 with the SRAM clock step beside the SRAM or halfway (94ae8c2),global route,+222.3,+402.4,0,"+22.2 SS +6.2 FF func, -0.5 FF shift (SE pin)",not recorded,48 gcell edges over the adjusted capacity,not run,not recorded,34429 synthesized,"g_bank[2] and [3] leads 9.6 to 25.2 and 6.7 to 28.9 ps; 267 hold buffers."
r40,"release 1.5 sources with the three layout changes together (c7af2f8)",global route,+237.4,+380.4,0,"+12.9 SS +2.0 FF func, +4.5 FF shift",not recorded,35 gcell edges over the adjusted capacity,not run,not recorded,34429 synthesized,"264 hold buffers; 31 spare groups; g_bank[2] and [3] leads 25.8 and 28.8 ps; worst FF hold on u_log.log_valid D (+2.0 ps) and u_generator.stim_valid D (+4.7 ps), the registers behind log_ready and stim_ready."
r40f,"release 1.5 sources with the three layout changes together (99dec10)",final (flow report),+251.4,+383.8,0,"+9.1 SS +2.0 FF func, +22.8 SS +4.5 FF shift",not recorded,35 gcell edges over the adjusted capacity,0,not recorded,34429 synthesized,"Detailed routing of r40 with 0 violations, wire 288,281 um, GDS check 0 findings; flow's own report after extraction: worst FF hold u_generator.stim_valid D +2.0 ps, below release 1.4's +3.7 ps. Sign-off not run."
r41,"release 1.5: r40's routed layout with the hold round (34db408)",final and sign-off slack groups,+270.8,+400.2,0,"+11.4 SS +5.5 FF",not recorded,35 gcell edges over the adjusted capacity (r40),0,6233.0,39310,"Sign-off slack groups on r40 read FF hold +2.8 ps (time stamps into the verdicts, shift hops between gate subtrees); the hold round put an HB1 on five ends below 7 ps at FF alone, and the slack groups then read +5.5 ps; 269 hold buffers."
r42,release 1.5 (working tree at 0a54475),sign-off record,+270.8,+400.2,0,"+11.4 SS +5.5 FF",not recorded,35 gcell edges over the adjusted capacity (r40),0,6233.0,39310,"signoff --record on r41's layout: SIGNOFF PASS 29 in 28 min 17 s; IR 1.79/1.90%; mutants 93.3/95%; every own check passed (idle 3.8%, grid 18.8/7.9%, 269 hold buffers, spares 19.9 um)."
r43,clean checkout of 95171f0,sign-off,+270.8,+400.2,0,"+11.4 SS +5.5 FF",not recorded,35 gcell edges over the adjusted capacity,0,6233.0,39310,"make signoff from empty build and home folders with nothing else running: SIGNOFF PASS 30, every own and view check passed, exit 0 in 73 min 31 s; final DEF and netlist byte-equal to r41."
r44,"release 1.5 (clean clone at 95171f0, build of r43)",release sign-off,+270.8,+400.2,0,"+11.4 SS +5.5 FF",not recorded,35 gcell edges over the adjusted capacity,0,6233.0,39310,"signoff --release: SIGNOFF PASS 30 in 19 min 4 s."
r45a,"release 1.5 sources at 1 GHz, no other change (trial, 4 threads)",global route,+41.7,+173.9,0,"+26.5 SS +4.5 FF func, +3.1 FF shift",not recorded,10 then 9 gcell edges over the adjusted capacity,not routed,not recorded,33835 synthesized,"First layout at 1.0 ns: 313 hold buffers; the overflow stays at the band's west end, M3 edges."
r45,"1 GHz, density cap of 50% over the band's west end",global route,+58.9,+204.4,0,"+20.6 SS +6.3 FF func, +4.7 FF shift",not recorded,27 then 20 gcell edges,not routed,not recorded,33835 synthesized,"The cap moved the overflow to x 112 to 124 um and x 61 um; dropped. A first try stopped legalization (DPL-0033, taps under a capped blockage)."
r46,"1 GHz, rail via stacks of four cuts (M2 to M5)",final and sign-off slack groups,+55.0,+196.8,0,"+6.3 FF",not recorded,2 then 1 gcell edges,0,6223.7,33835 synthesized,"M3 capacity 470,965 to 539,950; the tree step first stopped on clock inverters that the re-stitch's walk did not pass (FLW-0971). Sign-off slack groups: 1 GHz +55.0 ps, 800 MHz +305.0 ps, FF hold +6.3 ps."
r47,"1 GHz, r46 and default spacing on the gated trees' first nets",final,+58.2 (flow),+196.6 (flow),0,"+25.1 SS +7.1 FF (flow)",not recorded,0,0,6223.7,38787 placed,"274 clock nets keep double spacing (692 before); 262 hold buffers; hold round 4 cells; chain 6 head 198.3 um; log SRAM leads -4.6 and 1.6 ps."
r48,release 1.6 layout (r47) at both grades,sign-off record,"+306.0 (800 MHz), +56.0 (1 GHz)",not recorded,0,"+6.5 FF",not recorded,0,0,6223.7,38787,"signoff --record on both configurations side by side: hondara_mtx SIGNOFF PASS 29; hondara_mtx_1ghz SIGNOFF FAIL, every failure from the workload run failing the bench's window rule at 1.0 ns in Verilator (round trip 66.5 cycles, 64 allowed); listed in signoff/pending."
r49,clean checkout of 59533c4,sign-off,"+306.0 (800 MHz), +56.0 (1 GHz)","+462.1 (800 MHz), +212.1 (1 GHz)",0,"+24.6 SS +6.5 FF",not recorded,0,0,6223.7,38787,"make signoff from empty build and home folders, alone: hondara_mtx SIGNOFF PASS 30, every own and view check passed; hondara_mtx_1ghz SIGNOFF OPEN 23 (workload run at 1.0 ns), own idle-power check at 1 GHz open; exit 0 in 61 min 9 s; final DEF and netlist byte-equal to r47."
r50,"release 1.6 (build of r49)",release sign-off,"+306.0 (800 MHz), +56.0 (1 GHz)","+462.1 (800 MHz), +212.1 (1 GHz)",0,"+24.6 SS +6.5 FF",not recorded,0,0,6223.7,38787,"signoff --release: hondara_mtx SIGNOFF PASS 30 in 2,337 s; hondara_mtx_1ghz SIGNOFF FAIL (the workload run at 1.0 ns; a release allows nothing open) in 2,114 s."
r51,"release 1.6 layout (r47), cycle-exact bench before its last edits, 1 GHz",sign-off trial,+56.0,not recorded,0,"+6.5 FF",not recorded,0,0,6223.7,38787,"hondara_mtx_1ghz with the corrected bench: bench, coverage, gatesim, power, ir, mutants and goals pass in substance and fail only on their pending rows; static drop 2.37% at 5 mW a SRAM; mutants 28 of 30 and 19 of 20."
r52,"release 1.6 layout (r47), bench of a2dfc58",sign-off record,"+306.0 (800 MHz), +56.0 (1 GHz)",not recorded,0,"+6.5 FF",not recorded,0,0,6223.7,38787,"signoff --record on both configurations side by side (two clones, 4 jobs each): hondara_mtx SIGNOFF PASS 29, hondara_mtx_1ghz SIGNOFF PASS 29; workload round trip 58.8 cycles and sustained 1,691 at both grades; own idle power at 1 GHz 3.6%."
r53,clean checkout of 5ac1e78,sign-off,"+306.0 (800 MHz), +56.0 (1 GHz)","+462.1 (800 MHz), +212.1 (1 GHz)",0,"+24.6 SS +6.5 FF",not recorded,0,0,6223.7,38787,"make signoff from empty build and home folders, alone: hondara_mtx SIGNOFF PASS 30 and hondara_mtx_1ghz SIGNOFF PASS 30; every own check at both grades and both view checks passed; digests equal between the grades and between the simulators; exit 0 in 66 min 11 s; final DEF and netlist byte-equal to r47; static drop 1.90% and 2.37%."
r54,"release 1.7 (build of r53, commit dddd619)",release sign-off,"+306.0 (800 MHz), +56.0 (1 GHz)","+462.1 (800 MHz), +212.1 (1 GHz)",0,"+24.6 SS +6.5 FF",not recorded,0,0,6223.7,38787,"signoff --release on both configurations side by side (5 jobs each): hondara_mtx SIGNOFF PASS 30 and hondara_mtx_1ghz SIGNOFF PASS 30, in about 40 minutes with CI running beside them for 13 of them."
r55,"release 1.8 RTL (e092cfd), release 1.7's flow",sign-off,"+308.3 (800 MHz), +58.3 (1 GHz)","+416.2 (800 MHz), +166.2 (1 GHz)",0,"+22.5 SS +3.7 FF",not recorded,3 edges over adjusted capacity,0,6241.8,39071,"Laid out again from synthesis with release 1.7's flow; both grades SIGNOFF PASS 30 (old bench); own clock-tree check failed at 132 ps of skew at SS (limit 125, 100 at 1 GHz): g_bank[0] and g_bank[7] stepped to the root net, 111 ps ahead of the latest register; 332 hold buffers."
r56,release 1.8 RTL on r55's placement,route (flow),+40.9 to +55.9 (flow at 1 GHz),not recorded,0,"+7.0 to +7.3 FF (flow)",not recorded,not recorded,0 (router),not recorded,not recorded,"SRAM clock step trials, each routed: bound of 60 ps ahead of the latest register at SS (skew 89 ps, 407 hold buffers); plus best place (88 ps, 393); plus buffer sizing and a 25 ps target (81 ps, 317, flow setup +55.9 ps), the released form."
r57,clean checkout of 96e53b0,sign-off,"+302.6 (800 MHz), +52.6 (1 GHz)","+418.3 (800 MHz), +168.3 (1 GHz)",0,"+23.4 SS +5.0 FF",not recorded,1 edge over adjusted capacity,0,6259.0,39366,"make signoff with the first form of the bound: both grades SIGNOFF PASS 30; stopped during the own checks when the sized step replaced it (its layout has 393 hold buffers, over the check's 350)."
r58,clean checkout of 79109ac,sign-off,"+316.5 (800 MHz), +66.5 (1 GHz)","+423.1 (800 MHz), +173.1 (1 GHz)",0,"+24.3 SS +5.0 FF",not recorded,2 edges over adjusted capacity (free tracks),0,6252.4,39186,"make signoff from empty build and home folders (record runs sharing the machine): hondara_mtx and hondara_mtx_1ghz SIGNOFF PASS 30; every own check at both grades (skew 81 ps at SS, 317 hold buffers, idle 3.8% and 3.7%) and both view checks passed; digests equal between grades and simulators; exit 0 in 85 min 48 s."
r59,"release 1.8 (build of r58, commit 76a9805)",sign-off record,"+316.5 (800 MHz), +66.5 (1 GHz)",not recorded,0,"+5.0 FF",not recorded,2 edges over adjusted capacity (free tracks),0,6252.4,39186,"signoff --record on both configurations side by side (two clones, 3 jobs each): hondara_mtx SIGNOFF PASS 29 and hondara_mtx_1ghz SIGNOFF PASS 29; runs/signoff.csv written."
r60,"release 1.8 (build of r58, commit 9c0d681)",release sign-off,"+316.5 (800 MHz), +66.5 (1 GHz)","+423.1 (800 MHz), +173.1 (1 GHz)",0,"+24.3 SS +5.0 FF",not recorded,2 edges over adjusted capacity (free tracks),0,6252.4,39186,"signoff --release on both configurations side by side (5 jobs each, CI beside them): hondara_mtx SIGNOFF PASS 30 in 3,157 s and hondara_mtx_1ghz SIGNOFF PASS 30 in 3,130 s."
