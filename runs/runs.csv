run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,utilization %,cells,record
planned outline,bbr_band,detailed placement,-11.601,-9165.5,-0.536,-,-,758399,76.1,57006,bbr_band_place.rst
planned outline with placement repair,bbr_band,detailed placement,-0.727,-12.07,-0.608,-,-,789072,77.8,58580,bbr_band_place.rst
derived outline,bbr_band,detailed placement,-0.117,-0.121,-0.418,-,-,767870,53.1,57551,bbr_band_place.rst
edited RTL,bbr_band,detailed placement,-0.001,-0.001,-0.443,-,-,782636,53.7,58972,bbr_band_place.rst
commit df8a0ec,bbr_band,detailed placement,0.009,0.000,-0.462,-,-,781712,53.6,58850,bbr_band_place.rst
first run,bbr_top,detailed placement,-3.289,-1242.4,-0.212,-,-,922996,-,56898,bbr_top_place.rst
scan_en bound,bbr_top,detailed placement,-0.222,-1.870,-0.348,-,-,918995,-,56658,bbr_top_place.rst
current RTL,bbr_top,detailed placement,-0.310,-3.662,-0.282,-,-,918667,54.0 (strip),56553,bbr_top_place.rst
commit df8a0ec,bbr_top,detailed placement,-0.615,-1.252,-0.254,-,-,920079,54.0 (strip),56725,bbr_top_place.rst
rebuffer chains removed,bbr_top,detailed placement,-0.406,-0.408,-0.254,-,-,919863,54.0 (strip),56686,bbr_top_place.rst
first route (flow bad5676),bbr_band,GDS and sign-off,-0.823,-37.26,-0.102,0,0 router / 534 deck,850449,56.31,-,bbr_band_route.rst
second route (flow 757912a),bbr_band,GDS and sign-off,-0.216,-1.484,-0.430,0,0 router / 534 deck,867252,56.96,61842,bbr_band_route.rst
repair on the routed database,bbr_band,rerouted (bounded),-,-,-,0,332 router,-,-,-,bbr_band_route.rst
first global route,bbr_top,global route (stopped),-,-,-,overflow in the strip's centre and a channel,-,-,-,-,bbr_top_route.rst
second route (flow ef57dac),bbr_top,GDS and sign-off (deck running),-0.705,-22.1,-0.367,0,0 router,1026112,-,59988,bbr_top_route.rst
derived outline at RTL freeze (flow f711faf),bbr_band,GDS and sign-off,met,0,-0.114,0,0 router,859868,53.65,62232,bbr_band_route.rst
repair on the routed database (flow 716da0b),bbr_band,rerouted (bounded),-,-,-,0,6 router (Metal4 shorts to bank supply pins),-,-,-,bbr_band_route.rst
global route with NDR clock roots (flow f711faf),bbr_top,global route (stopped),-,-,-,GRT-0229 in incremental repair,-,-,-,-,bbr_top_route.rst
derived outline at RTL freeze (flow d7dcb35),bbr_top,GDS and partial sign-off,-1.418,-408.1,-0.199,0,0 router,-,-,-,bbr_top_route.rst
whole sign-off at RTL freeze (flow d7dcb35),bbr_top,sign-off (DRC run killed for memory),-1.567,-591.1,-0.199,0,2 of 3 deck runs clean,-,-,-,bbr_top_route.rst
designed tree with default macro clustering (flow 891fe99),bbr_band,GDS and sign-off (stopped),-0.120,-0.711,-0.199,0,0 router,-,-,-,bbr_band_route.rst
designed tree with macro clustering by bank (flow 6d4532c),bbr_band,GDS and whole sign-off (84 min),met,0,-0.037,0,0 router and 0 deck,861996,53.73,62335,bbr_band_route.rst
repair stage trial on it (flow ce7a13e),bbr_band,rerouted,-,-,-,-,6 router (Metal4 shorts to VDD in bank 0),-,-,-,bbr_band_route.rst
designed trees with channel mouths relaxed into the partitions (flow 46b7c16),bbr_top,global route (stopped),-,-,-,40,-,-,-,-,bbr_top_route.rst
designed trees (flow ba3b50a),bbr_top,global route (GRT-0232 in incremental routing after repair),-,-,-,31 at the first pass,-,-,-,-,bbr_top_route.rst
margins blocked on Metal2 to Metal5 (r5 first try),bbr_band,global route (GRT-0116),-,-,-,14 in the core's first column,-,-,-,-,bbr_band_route.rst
margins on Metal2 and Metal4 (r5),bbr_band,detailed route stalled,-0.05 (global route estimate),-,-0.10 (global route estimate),0,422 router (over banks 0 and 1),-,-,-,bbr_band_route.rst
banks' Metal4 blocked and TopMetal1 at two thirds (r6),bbr_band,detailed route stalled after antenna repair,-0.83 (global route estimate),-,-0.50 (global route estimate),0,311 router after the antenna round (first pass 0),-,-,-,bbr_band_route.rst
antennas at global routing only (r7; flow 0d23c5f),bbr_band,GDS and whole sign-off run,met,0,-0.140 slow / -0.116 fast (sign-off),0,0 router,865843,53.87,62589,bbr_band_route.rst
region adjustments at the mouths (trial; flow 90e3643),bbr_top,global route,-,-,-,27 after 30 iterations,-,-,-,-,bbr_top_route.rst
mouths without region adjustments (trial; tree on the partition's tree-step views),bbr_top,detailed route,-0.407 (global route estimate),-,0.101,0,0 router,-,-,-,bbr_top_route.rst
third round (r10; flow 0d23c5f),bbr_top,GDS and whole sign-off run,-0.796 (sign-off),-13.34 (func),-0.0125 fast (sign-off),0,0 router,-,-,-,bbr_top_route.rst
release run (make signoff; flow 35bcc0f to 0d28b19),bbr_band,GDS and whole sign-off run (SIGNOFF OPEN),+0.0097 (sign-off),0,-0.161 slow / -0.114 fast (sign-off),0,0 router and 0 deck,865770,53.87,62657,bbr_band_route.rst
design repair before the bank delay cells (trial on the release partition),bbr_band,GDS and sign-off of slack electrical antenna clocks,-0.010 (sign-off),-0.010,-0.022 fast (sign-off),0,0 router,-,-,-,bbr_band_route.rst
release run (make signoff; flow 0d28b19),bbr_top,GDS and whole sign-off run (SIGNOFF FAIL),-0.660 (sign-off),-13.65 (func),+0.026 (sign-off),0,0 router and 41 deck,1034660,-,60688,bbr_top_route.rst
fourth closure round (make views-band; flow 4bdb929),bbr_band,GDS and whole sign-off run (slack and every other group pass; antennas open),+0.083 (sign-off),0,+0.046 fast (sign-off),0,0 router and 0 deck,891021,54.80,64140,closure_round4.rst
fourth closure round repair stage (flow/eco.tcl of 375b3cd; outside make),bbr_band,repaired database and whole sign-off run under a configuration of its own (29 groups pass; record has no row for that name),+0.082 (sign-off),0,+0.100 fast (sign-off),0,0 router and 0 deck,891511,54.81,64182,repair_stage.rst
fourth closure round (make final-top views-top; flow e175809; resumed at the tree step),bbr_top,GDS and whole sign-off run,-0.161 (sign-off),-0.425 (func),met (sign-off),0,0 router and 0 deck,1058156,-,61811,closure_round4.rst
repair stage trial on the fourth round's top (outside make),bbr_top,repaired database and sign-off of slack electrical antenna clocks routing,-0.099 (sign-off),-0.180,met (sign-off),0,0 router,-,-,-,repair_stage.rst
fifth closure round release bars on the fourth round's repaired partition (signoff --release; configuration of 3326df7),bbr_band,release bars (SIGNOFF PASS),+0.082 (sign-off),0,+0.100 fast (sign-off),0,0 router and 0 deck,891511,54.81,64182,closure_round5.rst
fifth closure round partition from an empty build folder (make signoff-band; flow 68e35cb),bbr_band,GDS and repair stage and whole sign-off run (SIGNOFF FAIL on drop),+0.098 (sign-off),0,+0.098 fast (sign-off),0,0 router and 0 deck,894853,54.94,64385,closure_round5.rst
fifth closure round partition with sixteen via cuts (make signoff-band from an empty build folder; flow 075bafb),bbr_band,GDS and repair stage and whole sign-off run (SIGNOFF PASS),+0.116 (sign-off),0,+0.069 fast (sign-off),0,0 router and 0 deck,895459,54.96,64408,closure_round5.rst
fifth closure round release bars on the partition of 075bafb (signoff --release),bbr_band,release bars (SIGNOFF PASS),+0.116 (sign-off),0,+0.069 fast (sign-off),0,0 router and 0 deck,895459,54.96,64408,closure_round5.rst
fifth closure round top before the repair stage (make signoff-top with -o on the partition's targets; flow d92ed02),bbr_top,GDS and sign-off run stopped in its DRC deck (electrical failed on the APB clock root's fanout),-0.017 (sign-off),-0.017,met (sign-off),0,0 router,-,-,-,closure_round5.rst
fifth closure round top repair stage (make eco-top; stage of ad36990; fourth attempt),bbr_top,repaired database with sign-off of slack electrical antenna clocks routing placement (all pass),+0.130 (sign-off),0,+0.079 fast (sign-off),0,0 router,1067431,-,61947,closure_round5.rst
fifth closure round top whole sign-off on the repaired database (stage of ad36990),bbr_top,whole sign-off run (SIGNOFF FAIL on levels alone; 29 groups pass),+0.130 (sign-off),0,+0.079 fast (sign-off),0,0 router and 0 deck,1067431,-,61947,closure_round5.rst
sixth round partition first repair stage (make views-band; flow 705b201),bbr_band,whole sign-off run stopped in its DRC deck (clocks failed on port skew 0.647 ns),+0.12 (flow),-,+0.09 (flow),0,0 router,-,-,-,closure_round6.rst
sixth round partition with clock repeaters (repair stage of 6fc5d31; make signoff-band on 4cb11e9),bbr_band,whole sign-off run (SIGNOFF PASS; 29 groups),+0.206 (sign-off),0,+0.085 fast (sign-off),0,0 router and 0 deck,898320,55.04,64461,closure_round6.rst
seventh round partition sign-off again (make signoff-band in the worktree of 7c27cf4; databases of the sixth round),bbr_band,whole sign-off run (SIGNOFF PASS; 29 groups; every figure as in the sixth round),+0.206 (sign-off),0,+0.085 fast (sign-off),0,0 router and 0 deck,898320,55.04,64577,closure_round7.rst
seventh round top from the tree step on the partition's views with repeaters (make views-top on 290880c),bbr_top,whole sign-off run (SIGNOFF FAIL on antenna and crossings; 28 groups pass),+0.072 (sign-off),0,+0.087 fast (sign-off),0,0 router and 0 deck,1066847,-,62052,closure_round7.rst
eighth round partition repair stage in one pass (make views-band views-top on 0b9f122),bbr_band,repair stage (setup +0.07 and hold -0.08 on its extraction; one antenna net),+0.07 (stage),-,-0.08 fast (stage),0,-,-,-,-,closure_round8.rst
eighth round partition with the keep threshold (flow 5206d0a; repair stage in two passes on f41633e; make signoff-band),bbr_band,whole sign-off run (SIGNOFF FAIL on clocks and electrical; 27 groups pass),+0.069 (sign-off),0,+0.010 fast (sign-off),0,0 router and 0 deck,895789,54.94,64255,closure_round8.rst
eighth round top global route with the corridor blockages (tree step on 0b9f122),bbr_top,global route stopped (GRT-0116),-,-,-,121,-,-,-,-,closure_round8.rst
eighth round top global route with Metal5 at 0.08 (62d7cf5; the flow's stage targets run directly),bbr_top,detailed routing (no router marker; no antenna net after four diode rounds),+0.103 (flow),-,+0.10 (flow),0,0 router,-,-,-,closure_round8.rst
eighth round top repair stage and six sign-off groups (62d7cf5; signoff run --only antenna,routing,parasitics,slack,electrical,clocks),bbr_top,six sign-off groups pass (antenna failed on its stale pending row alone; row removed),+0.303 (sign-off),0,+0.097 fast (sign-off),0,0 router,-,-,-,closure_round8.rst
ninth round partition repair stage with straight bank crossings (2c37d5d by hand; three passes; trial not kept),bbr_band,repair stage (third pass),-0.04 (stage),-,+0.09 (stage),-,0 router,-,-,-,closure_round9.rst
ninth round partition repair stage (9c03380; make views-band; two passes) and make signoff-band,bbr_band,SIGNOFF PASS (29 groups),+0.047 (sign-off),0,+0.089 fast (sign-off),0,0 (DRC deck 3 of 3),894973,54.94,64357,closure_round9.rst
ninth round top from its tree step on the mended partition's views (9c03380; make views-top),bbr_top,repair stage (one pass; no router marker; no antenna net),+0.11 (stage),0,+0.09 (stage),0,0 router,-,-,-,closure_round9.rst
ninth round top sign-off, second run (9c03380; signoff run signoff/bbr_top.toml --record),bbr_top,SIGNOFF PASS (30 groups),+0.111 (sign-off),0,+0.093 fast (sign-off),0,0 (DRC deck 3 of 3),1065700,-,-,closure_round9.rst
