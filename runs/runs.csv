run,date,rtl,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
place-1,2026-12-20,27a8e45,32,global placement,-50.6,-662.9,-8.8,,,14173,place-1.rst
place-2,2026-12-20,903b7a8,28,global placement,13.0,0.0,,,,13728,place-2.rst
ir-study,2026-12-20,27a8e45,32,static IR at global placement,,,,,,14173,ir-study.rst
full-1,2026-12-20,2b05c9d,28,global placement,-30.3,-123.0,-12.2,455,,14400,full-1.rst
full-1,2026-12-20,2b05c9d,28,placement repair,-39.4,-172.9,-8.4,,,14405,full-1.rst
full-1,2026-12-20,2b05c9d,28,clock tree,-23.4,,10.0,,,14504,cts-1.rst
full-1,2026-12-20,2b05c9d,28,global route,-39.6,-2558.5,10.0,0,,14820,full-1.rst
cts-2,2026-12-20,2b05c9d,28,clock tree,0.1,,10.0,,,,cts-1.rst
cts-3,2026-12-20,2b05c9d,28,clock tree,0.1,,10.0,,,,cts-1.rst
release-cts,2026-12-20,903b7a8,28,clock tree,4.06,,10.0,,,,release-cts.rst
release-grt,2026-12-20,903b7a8,28,global route,0.47,0.0,9.51,0,,,release-cts.rst
rtl-check-1,2026-12-20,903b7a8,28,synthesis,,,,,,13689,rtl-check-1.rst
arrays-1,2026-12-21,903b7a8,28,clock tree,10.18,,10.01,,,,arrays-1.rst
arrays-1,2026-12-21,903b7a8,28,global route,0.67,0.0,,0,,,arrays-1.rst
release-1,2026-12-21,903b7a8,28,detailed route,,,,0,0,,release-1.rst
release-1,2026-12-21,903b7a8,28,finished without ECO,-39.0,-172.6,-1.4,,,10329,release-1.rst
release-1,2026-12-21,903b7a8,28,finished after ECO,13.2,0.0,-0.0,,,,release-1.rst
eco-2,2026-12-21,903b7a8,28,ECO on the release layout,3.9,0.0,-0.0,,0,,eco-2.rst
whole-1,2026-12-21,903b7a8,28,detailed route,,,,0,0,,whole-1.rst
whole-1,2026-12-21,903b7a8,28,after the ECO (flow constraints),10.3,0.0,5.4,,,,whole-1.rst
whole-1,2026-12-21,903b7a8,28,whole sign-off (SIGNOFF OPEN),10.3,,5.4,,0,10418,whole-1.rst
closure-2,2026-12-21,903b7a8,28,global route,5.21,0.0,10.00,0,,14606,closure-2.rst
closure-3,2026-12-21,903b7a8,28,global route,5.35,0.0,10.00,0,,14580,closure-2.rst
bench-1,2026-12-21,903b7a8,28,bench on the RTL and both netlists of whole-1,,,,,,,bench-1.rst
views-1,2026-12-21,903b7a8,28,hand-off views from the database of whole-1,,,,,,,views-1.rst
clean-1,2026-12-21,903b7a8,28,global route,5.35,0.0,10.00,0,,14580,clean-1.rst
clean-1,2026-12-21,903b7a8,28,detailed route,,,,0,0,,clean-1.rst
clean-1,2026-12-21,903b7a8,28,after the ECO (flow constraints),22.1,0.0,1.9,,,,clean-1.rst
clean-1,2026-12-21,903b7a8,28,whole sign-off (SIGNOFF PASS at bump offset 5 0),22.1,,1.9,,0,10402,clean-1.rst
ir-offset-1,2026-12-21,903b7a8,28,static IR over bump offsets on the routed database of clean-1,,,,,,,ir-offset-1.rst
clean-2,2026-12-21,903b7a8,28,after the ECO (flow constraints),22.1,0.0,2.0,,,,clean-2.rst
clean-2,2026-12-21,903b7a8,28,whole sign-off (SIGNOFF OPEN: ir at bump offset 45 40),22.1,,2.0,,0,10402,clean-2.rst
views-2,2026-12-21,903b7a8,28,hand-off views and model comparison on the database of clean-2,,,,,,,views-2.rst
grid-1,2026-12-21,903b7a8,28,global route with the grid candidate,5.58,0.0,,0,,14605,grid-1.rst
ir-grid-1,2026-12-21,903b7a8,28,IR study of grid variants on copies of the routed database of clean-2 (VDD 21.68 to 16.03 mV at offset 45 40),,,,,,,ir-grid-1.rst
grid-2,2026-12-21,903b7a8,28,make signoff of 3c1bbfd stopped in detailed route (92 violations inside the macros after 16 passes),5.08,0.0,,0,92,,grid-2.rst
clean-3,2026-12-21,903b7a8,28,make signoff of 89cc6f0 from a fresh clone (SIGNOFF FAIL: clock slew at TT; ir passes at VDD 2.30%),12.2,,4.1,0,0,10415,clean-3.rst
ir-sweep-2,2026-12-21,903b7a8,28,bump offset sweep on the routed database of clean-3 (worst 45 40 VSS first: VDD 16.47 mV),,,,,,,clean-3.rst
clean-4,2026-12-21,903b7a8,28,ECO stage onward on the build of clean-3 with the clock leaf step (SIGNOFF FAIL: clock slew at TT 65.6 ps on one leaf),4.2,,4.1,0,0,10415,clean-3.rst
release-1.0,2026-12-21,903b7a8,28,signoff run --release on the build of clean-4 (SIGNOFF FAIL: clock slew at TT; release not made),4.2,,4.1,0,0,10415,release-1.0.rst
release-1.0b,2026-12-22,903b7a8,28,signoff run --release on the build of clean-6 (SIGNOFF PASS: 29 passed; release 1.0 made),5.9,0.0,3.1,0,0,10415,release-1.0.rst
leaves-1,2026-12-22,903b7a8,28,leaf split and ECO swaps on a copy of the routed database of clean-4 (sign-off clocks: slew at TT 45.7 ps; FF hold -1.3 ps left),5.9,,-1.3,,0,10415,clean-6.rst
clean-6,2026-12-22,903b7a8,28,make signoff of f9e4304 from a fresh clone with the ECO and later stages of d4fd9a2 (SIGNOFF PASS: 28 passed),5.9,0.0,3.1,0,0,10415,clean-6.rst
eco1-bench-released,2026-12-22,bc6691b,28,bench: sweep runs on the RTL of release 1.0 (fail),,,,,,,eco1-bench.rst
eco1-bench,2026-12-22,bc6691b,28,bench on the patched RTL of the ECO level,,,,,,,eco1-bench.rst
eco1-mutants,2026-12-22,bc6691b,28,coverage and mutants on the patched RTL (default draw passes; seeds 2 and 3 as a probe),,,,,,,eco1-bench.rst
eco1-w1c-bad,2026-12-22,c836cf8,28,bench run access_reset on an RTL copy without the ERR_UNSTAGED clear (fails as it must),,,,,,,eco1-bench.rst
eco1-1,2026-12-22,483ceaa,28,ECO of the first patch on release 1.0's final database (sign-off: equiv rtl gatesim fail on wm_req),5.7,0.0,3.8,0,0,10422,eco1.rst
eco1-dry3,2026-12-23,08fd879,28,placement-only ECO of the corrected patch; sign-off equiv passes,,,,,,,eco1.rst
clean-7,2026-12-23,08fd879,28,make signoff of both levels from an empty build folder (SIGNOFF PASS puw_engine 28 and puw_engine_eco1 29),5.7,0.0,3.8,0,0,10422,release-1.1.rst
release-1.1,2026-12-23,08fd879,28,signoff run --release of puw_engine_eco1 on the build of clean-7 (SIGNOFF PASS: 30 passed),5.7,0.0,3.8,0,0,10422,release-1.1.rst
rebuild-1,2026-12-23,7167918,28,make eco1 from an empty build folder on a new 15-core machine (releases 1.0 and 1.1 rebuilt; sign-off not run),,,,,,,release-1.1-survey.rst
survey-1,2026-12-23,7167918,28,survey of release 1.1's final database: 2947 hold buffers (1871 scan; 521 macro; 555 functional) and skew 73.6 ps at SS,,,,,,,release-1.1-survey.rst
rev2-cts-1,2026-12-23,7167918,28,release 1.2 designed tree (first form); skew 100.6 ps at SS after the tree,5.3,,10.0,,,,rev2-tree.rst
rev2-cts-2,2026-12-23,7167918,28,release 1.2 designed tree; skew 76.0 ps at SS after the tree,5.4,,10.0,,,,rev2-tree.rst
rev2-cts-3,2026-12-23,7167918,28,release 1.2 designed tree; skew 80.4 ps at SS after the tree,5.2,,10.0,,,,rev2-tree.rst
rev2-cts-4,2026-12-23,7167918,28,release 1.2 designed tree; skew 75.3 ps at SS after the tree; global route 0 overflow,5.1,0.0,10.0,0,,,rev2-tree.rst
rev2-try-5,2026-12-23,7167918,28,release 1.2 designed tree in a scratch folder; macro feeds rocked; not measured,,,,,,,rev2-tree.rst
rev2-try-6,2026-12-23,7167918,28,release 1.2 designed tree in a scratch folder; skew 57.4 ps at SS after the tree,5.3,,10.0,,,,rev2-tree.rst
rev2-cts-7,2026-12-23,7167918,28,release 1.2 designed tree (committed form) in the flow; skew 57.4 ps at SS after the tree,5.3,,10.0,,,,rev2-tree.rst
rev2-route-1,2026-12-23,7167918,28,detailed route of rev2-cts-4's tree (0 violations); routed skew 74.9 ps at SS; clock slew 80.6 ps at TT,,,,0,0,,rev2-tree.rst
rev2-grt-7,2026-12-23,7167918,28,global route of rev2-cts-7's tree; 0 overflow; 1669 hold buffers (238 scan; 773 macro; 658 functional),5.1,0.0,10.0,0,,,rev2-tree.rst
rev2-route-2,2026-12-23,7167918,28,detailed route of rev2-cts-7's tree (0 violations); routed skew 101.4 ps at SS (over the limit); clock slew 80.6 ps at TT,,,,0,0,,rev2-tree.rst
rev2-try-8,2026-12-23,7167918,28,scratch run of the tree script of commit 600cce6 on release 1.2's placed database; same tree as rev2-cts-7 (1140 hold buffers),5.3,,10.0,,,,rev2-tree.rst
rev2-try-10,2026-12-23,7167918,28,scratch tree run: upper levels rebuilt (four buffers a net); clusters of 30; no dummy loads; skew 64.7 ps at SS (placement),,,,,,,rev2-tree.rst
rev2-try-11,2026-12-23,7167918,28,scratch tree run: as rev2-try-10 with clusters of 20; skew 73.9 ps at SS (placement),,,,,,,rev2-tree.rst
rev2-try-12,2026-12-23,7167918,28,scratch tree run: as rev2-try-10 with trunk repeater and leaves sized to the mean after the trunk; skew 58.8 ps at SS (placement) and 88.3 ps (global route),,,,,,,rev2-tree.rst
rev2-try-13,2026-12-23,7167918,28,scratch tree run: as rev2-try-12 with six buffers a net; flip-flops 60.6 ps wide after sizing,,,,,,,rev2-tree.rst
rev2-cts-9,2026-12-23,7167918,28,release 1.2 tree of rev2-try-12 in the flow (12 threads); skew 58.8/46.1/40.2 ps at SS/TT/FF,5.1,,10.0,,,,rev2-tree.rst
rev2-grt-9,2026-12-23,7167918,28,global route of rev2-cts-9; 1078 hold buffers (183 scan; 483 macro; 412 functional); 673 clock buffers,,,,0,,,rev2-tree.rst
rev2-route-3,2026-12-23,7167918,28,release 1.2 second form (rev2-cts-9) through make rev2; routed skew 56.2/45.7/40.8 ps at SS/TT/FF,,,,,,,rev2-tree.rst
rev2-try-15,2026-12-23,7167918,28,scratch tree run: subtrees trimmed to the flip-flop mean after the trunk; early small leaves padded; skew 51.1/39.4/34.7 ps (placement) and 49.2 ps at SS (global route),,,,,,,rev2-tree.rst
rev2-route-4,2026-12-24,7167918,28,release 1.2 third form (pins kept; subtree trim; leakage recovery) through make rev2; routed skew 48.5/42.5/43.0 ps at SS/TT/FF; sign-off 28 passed; fails electrical (15 slew pins at SS) and record,11.4,0.0,3.2,0,0,10284,rev2-tree.rst
rev2-grt-10,2026-12-24,d821199,28,release 1.2 rebuilt from an empty folder through global route (macro aim 5 ps); 1296 hold buffers (201 scan; 706 macro; 389 functional); skew 46.1 ps at SS (placement),5.2,,,0,,,rev2-tree.rst
rev2-try-16,2026-12-24,d821199,28,scratch tree and global route with macro pins aimed 15 ps early; 1181 hold buffers (215 scan; 504 macro; 462 functional); skew 45.5 ps at SS,4.4,,,0,,,rev2-tree.rst
rev2-grt-11,2026-12-24,121fa4b,28,release 1.2 tree and global route of commit 121fa4b in the flow; same as rev2-try-16,4.4,,,0,,,rev2-tree.rst
clean-8,2026-12-24,e529403,28,make signoff of three levels from an empty build folder (SIGNOFF PASS puw_engine 28 and puw_engine_eco1 29; release 1.2's run stopped for want of memory and made again alone: SIGNOFF PASS puw_engine_rev2 29),12.4,0.0,5.8,0,0,10274,release-1.2.rst
views-3,2026-12-24,e529403,28,views of release 1.2 (make signoff) and make model-compare on them,,,,,,,release-1.2.rst
ir-sweep-3,2026-12-24,e529403,28,bump offset sweep on release 1.2's final database; worst case 45_40_VSS (sign-off's bump file) VDD 16.56 mV (2.37%) VSS 9.30 mV (1.33%),,,,,,,release-1.2.rst
release-1.2,2026-12-24,e529403,28,signoff run --release of puw_engine_rev2 on the build of clean-8 (SIGNOFF PASS: 30 passed),12.4,0.0,5.8,0,0,10274,release-1.2.rst
ci-9,2026-12-24,6901b00,28,CI replica: make test on a clean clone with an empty HOME passes in 748 s,,,,,,,
survey-2,2026-12-24,e529403,28,survey of release 1.2's final database (clean-8): 1181 hold buffers (215 scan; 504 macro; 462 functional; 400 on input-port paths); 679 clock buffers; skew 47.8/40.7/42.9 ps; virus clock network 5.46 mW,,,,,,,release-1.2.rst
rev3-bench-1,2026-12-24,53c7eb5,28,make bench-rev3: signoff --only lock;design;bench;coverage;mutants on release 1.3's sources (PARTIAL: 5 of 5 passed; mutants 28/30 and 19/20; lines and branches 100%),,,,,,,release-1.3.rst
rev3-probe-1,2026-12-24,53c7eb5,28,release 1.3's bench on release 1.2's RTL (Verilator): access_reset 32 faults with both resets; edges fails on a weight word,,,,,,,release-1.3.rst
rev3-probe-2,2026-12-24,53c7eb5,28,release 1.3's bench on release 1.3's RTL with the wait after a core reset cut to one cycle: access_reset 16 faults,,,,,,,release-1.3.rst
sdc-probe-1,2026-12-24,53c7eb5,28,signoff --only timing;crossings with release 1.3's constraints on release 1.2's final database (clean rebuild of this session): crossings 1489 unlisted from rst_n in scan_shift; setup of scan_en to reg_clk flops -4.52 ns at SS,,,,,,,release-1.3.rst
scan-en-1,2026-12-24,a7ab0cd,28,OpenSTA on release 1.3's final database (rev3-1) with its scan_shift constraints: scan_en setup 2705 ps at SS; hold 10.5 ps at FF (20.0 at SS),,,,,,,release-1.3.rst
rev3-1,2026-12-24,a7ab0cd,28,release 1.3's flow from an empty build folder (make rev3 after make rev2; flow inputs of a7ab0cd) and its whole run on the constraints of the next commit: signoff --record (SIGNOFF OPEN: 28 passed; open: electrical: 2 load pins of net11370 at 348 ps slew against 320 ps),14.1,0.0,4.2,0,0,10283,release-1.3.rst
views-4,2026-12-24,a7ab0cd,28,views of release 1.3 (make views with its database and constraints) and make model-compare on them (exit 0),,,,,,,release-1.3.rst
ci-10,2026-12-25,cd5488b,28,CI replica: make test on a clean clone with an empty HOME passes in 1573 s (release 1.3's bench beside the flow),,,,,,,release-1.3.rst
sdc-probe-2,2026-12-24,a7ab0cd,28,signoff --only timing;crossings with release 1.3's second constraints and the rst_n scan-shift crossing entry on release 1.2's final database: crossings; slack; electrical; corners and parasitics pass,,,,,,,release-1.3.rst
skew-probe-1,2026-12-25,06c667e,28,OpenSTA on copies of release 1.3's and release 1.2's finished databases: routed clock arrivals at SS by leaf and region (release 1.3: 1081 sinks over 25 ps below the mean; east region +11.0 ps); a flavour change of 37 named clock buffers on a scratch copy gives 44.8/47.2/54.4 ps at SS/TT/FF,,,,,,,release-1.3.rst
rev3-repeat-1,2026-12-25,06c667e,28,repeater stage on release 1.3's routed database: one repeater on net11370 with an incremental route on M2 to M7; the detailed router stopped with DRT-1231 on an untouched scan-enable pin,,,,,,,release-1.3.rst
rev3-repeat-2,2026-12-25,06c667e,28,repeater stage with the route run again after DRT-1231: 200 violations left after 64 iterations (181 on net11370 along an M7 run among the supply straps); slew of net11370 116.1 ps and of the repeater's net 32.9 ps,14.1,,4.2,,200,,release-1.3.rst
rev3-repeat-3,2026-12-25,06c667e,28,repeater stage routing its nets on M2 to M6: 53 violations left (shorts with other nets and a clock trunk along the new run and with a bank macro),,,,,53,,release-1.3.rst
rev3-repeat-4,2026-12-25,06c667e,28,repeater stage with the new nets' guides widened by three GCells: 141 then 69 then 55 violations; stopped by hand in its fourth iteration,,,,,55,,release-1.3.rst
rev3-repeat-5,2026-12-25,06c667e,28,repeater stage with the old net's route corridor as guides: 102 then 51 then 27 violations; 27 left (shorts of the repeater's net with the supply rails and two bank macros at the edge of the bank row),,,,,27,,release-1.3.rst
rev3-repeat-6,2026-12-25,9de2664,28,repeater stage of commit 9de2664 with the repeater moved out of the bank channel to 2 um above the bank macros (66.2 37.7 um) on a copy of the build: 104 then 52 then 28 violations; 28 left (the same shorts of the repeater's net at y 13.34 um plus one beside the repeater); stopped by hand; the change was not kept,,,,,28,,release-1.3.rst
ci-11,2026-12-25,9de2664,28,CI replica: make test on a clean clone with an empty HOME passes in 1634 s,,,,,,,release-1.3.rst
rev3-repeat-7,2026-12-25,0b001a8,28,repeater stage cutting net11370 at its route's branch to the four far loads (repeater legalised at 42.9 13.4 um) with the old route's GCells as the two nets' guides and an incremental route: 32 then 22 then 11 then 8 violations; 8 left (shorts and end-of-line misses with neighbours at the loads of banks 0 4 and 6 and on net11370's M5 run),,,,,8,,release-1.3.rst
rev3-repeat-8,2026-12-25,0b001a8,28,as rev3-repeat-7 with the guides one GCell wider and rounds that take the wires off the nets within a GCell of what is left (179 then 176 nets): 17 then the same 17 violations; stopped by hand before the third round,,,,,17,,release-1.3.rst
rev3-repeat-9,2026-12-25,facb8fd,28,repeater stage of commit facb8fd in make rev3: the cut of rev3-repeat-8 with every signal and clock net's wires taken off and the whole design routed again from its guides (4263 s): 0 violations; net11370 87.3 ps and the repeater's net 107.6 ps at the worst load; by the stage's extraction setup +14.1 ps SS and hold +4.4 ps FF,14.1,,4.4,,0,,release-1.3.rst
rev3-2,2026-12-25,facb8fd,28,make rev3 of commit facb8fd on run rev3-1's build (the repeater stage of run rev3-repeat-9 and the finish) and its whole run: signoff --record (SIGNOFF FAIL: 28 passed; failed: electrical only on the pending slew row with nothing under it); our checks pass (skew 73.6/65.7/65.0 ps SS/TT/FF; IR map VDD 16.09 mV and VSS 8.94 mV),14.1,0.0,4.4,0,0,10283,release-1.3.rst
ci-12,2026-12-25,facb8fd,28,CI replica: make test on a clean clone with an empty HOME passes in 1561 s,,,,,,,release-1.3.rst
views-5,2026-12-25,facb8fd,28,views of release 1.3 on run rev3-2's database (make views with its database and constraints) and make model-compare on them (exit 0),,,,,,,release-1.3.rst
release-1.3,2026-12-25,facb8fd,28,signoff run --release of puw_engine_rev3 on the build of rev3-2 with the pending slew row taken out (SIGNOFF PASS: 30 passed),14.1,0.0,4.4,0,0,10283,release-1.3.rst
scan-en-2,2026-12-25,facb8fd,28,OpenSTA on release 1.3's final database (rev3-2) with its scan_shift constraints: scan_en setup 2704 ps at SS (3196 ps to the reg_clk flip-flops); hold 10.3 ps at FF (18.9 at SS),,,,,,,release-1.3.rst
ci-13,2026-12-25,a206967,28,CI replica: make test on a clean clone with an empty HOME passes in 1419 s,,,,,,,release-1.3.rst
scan-en-3,2026-12-25,79e99c4,28,make survey-scan-en on release 1.3's final database (rev3-2) with its scan_shift constraints as released: none of the 81 reg_clk flip-flops has a hold check from scan_en at SS or FF (FAIL),,,,,,,release-1.3.rst
scan-en-4,2026-12-25,dacaca2,28,make survey-scan-en with scan_en referenced to both clocks: hold at the 81 reg_clk flip-flops 830.1 ps at FF (1367.2 at SS); at the clk flip-flops 10.3 ps at FF; setup 2681.8 ps at SS,,,,,,,release-1.3.rst
rev3-3,2026-12-25,dacaca2,28,signoff --record of puw_engine_rev3 on the build of rev3-2 with scan_en referenced to both clocks in scan shift (SIGNOFF PASS: 29 passed; 16 exceptions; 35582 excepted endpoints),14.1,0.0,4.4,0,0,10283,release-1.3.rst
views-6,2026-12-25,dacaca2,28,views of release 1.3 on run rev3-2's database with the constraints of dacaca2 and make model-compare on them (exit 0; model tables as in views-5),,,,,,,release-1.3.rst
release-1.3-2,2026-12-25,dacaca2,28,signoff run --release of puw_engine_rev3 on the build of rev3-2 with the constraints of dacaca2 (SIGNOFF PASS: 30 passed; record 17 of 17),14.1,0.0,4.4,0,0,10283,release-1.3.rst
ci-14,2026-12-25,0c83fb9,28,CI replica: make test on a clean clone with an empty HOME passes in 1435 s,,,,,,,release-1.3.rst
clean-9,2026-12-25,68faea5,28,make signoff of the four levels from an empty build folder on 15 cores at 2.0 GHz; stopped after 5 h 04 min in the ECO level's routing stage (release 1.0 finished in 4 h 43 min with detailed route 7612 s and leaves 4837 s at up to 37.0 GB; releases 1.2 and 1.3 through global route; no whole run started),,,,,,,clean-9.rst
ci-15,2026-12-25,83eca1b,28,CI replica: make test on a clean clone with an empty HOME passes in 1402 s,,,,,,,clean-9.rst
