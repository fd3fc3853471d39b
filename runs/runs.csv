run,label,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-1,first synthesis without delay target,synthesis,,,,,,24640
synth-2,synthesis with ABC_CLOCK_PERIOD_IN_PS 1111,synthesis,,,,,,24704
floorplan-1,test_mode clocked in the flow SDC,floorplan,-3488,,,,,
place-1,L 236.52 um with scan and 16 chains,detailed placement,-193.5,-243600,-4.2,0,,27549
synth-3,restaged prediction unit and shared commit multipliers,synthesis,,,,,,21159
place-2,L 217.62 um resized for synth-3,detailed placement,-309.4,-275137,-1.1,,,22991
place-3,commit datapath and queue rework with the reset flop map,detailed placement,-147.0,-44592,-0.9,,,23071
place-4,prediction unit rework on place-3,detailed placement,-119.2,-33886,-6.3,,,23313
route-1,first pass to GDS on place-2 without setup repair,detailed route,-605.3,-753300,-20.0,0,1,
place-5,frozen RTL in the 223.83 um L,detailed placement,-63.2,-4804,0.3,,,23731
route-2,frozen RTL to GDS with repair after the tree and at global route,detailed route,-57.6,,-4.8,0,1,
place-6,slew and capacitance margins and scan port buffers on the frozen RTL,detailed placement,-37.6,-4072,14.5,,,
eco-1,ECO on route-2 (threshold swaps; driver sizing; hold and port buffers); route step not completed,before routing,12.3,0,12.0,,,
close-1,closure pass: ring_clk balanced and shift session after the tree; stopped in the global-route hook,global route,-50.0,-4012.8,2.9,0,,
close-2,closure pass from synthesis (RTL d8795d4): 0 router violations at 12 threads (34.2 GB peak); base sign-off run (routing: two M4 rules at one place),final (base),-111.6,-2358,-5.1,0,2,
close-3,lane sum mapped alone and state encodings kept (RTL de4084f): setup met at global route after the hook,global route,5.1,0,10.0,0,,
close-3,rebuilt from an empty build folder to the detailed route (0 violations; router 34.2 GB) and swap-only ECO with setup repaired after the hold swaps; sign-off: clocks fail at one pin and electrical open at one net,final (ECO),15.7,0,5.7,0,0,18523
close-4,make signoff from a clean clone at b0be603: clock sinks moved off the far side of macros and slow wires buffered after global route; clocks and electrical pass; sign-off fails on the rtl check only,final (ECO),12.6,0,7.0,0,0,18552
release-1.0,make signoff from a clean clone at c63886e (tag v1.0): no pin swaps in the global-route repair; SIGNOFF PASS (28 checks); project checks pass but clock-tree (47.5 ps at FF against the 40 ps aim),final (ECO),17.2,0,7.2,0,0,18555
release-1.1-rc1,make signoff from a clean clone at 5509f16 (release 1.1 RTL): 27 sign-off checks and every project check pass (clock-tree skew 36.5 ps at FF); SIGNOFF FAIL on the rtl check (proof points left undecided; the change in 14b9304 passes at synthesis and floorplan and fails from placement on),final (ECO),13.8,0,12.0,0,0,18712
release-1.1,make signoff from a clean clone at 2e4794b (tag v1.1): release 1.1 RTL with every register kept in synthesis; SIGNOFF PASS (28 checks); project checks pass but clock-tree (skew 82.0 ps at SS and 90.5 ps at FF against the 40 ps aim),final (ECO),16.95,0,4.8,0,0,18954
release-1.1.1,make signoff from a clean clone at 183b5bf: release 1.1 with a mended clock-tree hook (branch buffers across a macro moved or re-hung; SRAM gates on measured levels); clk skew 64.5 ps SS and 78.1 ps FF; SIGNOFF FAIL on setup (one endpoint at -2.1 ps); not released and the hook set back,final (ECO),-2.13,-2.13,2.5,0,0,18967
release-1.2,make signoff from a clean clone at 9d7debc (bench of e8f7fe8): release 1.2 candidate with six defects of release 1.1 mended; SIGNOFF FAIL on structure (payload bit 2 unread; configuration mended after the run) and on slack (8 endpoints from one launching register; 45 ps of skew across the tree's halves) clocks (port-register skew 60.2 ps SS) and electrical (slew 327 ps at FF on 10 pins); not released,final (ECO),-32.6,-179.4,2.5,0,0,18966
release-1.2.1,make signoff-from-route at dba73f5 on release-1.2's detailed route: layout ECO (two clk branch buffers moved east of u_store.u_time1; two slew splits; 12 stronger drives) and a full detailed route from the guides (0 violations; 36.0 GB); the trim held clk within 341.3 to 356.4 ps at SS; setup -29.6 ps at 8 endpoints after the trim (next launching flop product_carry[5]); stopped during make views with no sign-off verdict,ECO trim,-29.6,-128.1,3.3,0,0,
release-1.2.2,make signoff-from-route at f80c700 on release-1.2's detailed route: layout ECO as in release-1.2.1 with stronger launching flops on up to 10 paths per endpoint (28 drivers); SIGNOFF FAIL on clocks and electrical only through pending rows with nothing under them (removed after the run) and open on slack (-25.5 ps at 7 endpoints of the commit datapath); clk port registers within 15.6 ps; slew 286.4 ps; make clock-tree 42.6 ps SS and 47.4 ps FF; not released,final (ECO),-25.5,-104.3,1.1,0,0,18967
release-1.2.3,make signoff-from-route ECO_LAYOUT_ROUNDS=1 at f080cae on release-1.2.2's routed ECO (second layout ECO round: 11 long stages buffered; useful skew at 12 clk leaf buffers; 19 stronger drives) with sign-off checks at 41a54b8 (pending setup row removed): SIGNOFF PASS (28 checks); release 1.2 (tag v1.2); project checks pass but clock-tree (55.3 ps SS and 50.0 ps FF against the 40 ps aim),final (ECO),14.2,0,2.0,0,0,18968
rebuild-1,"make signoff at c19cb56 from a clean clone, ended with its session during round 1's detailed route; continued in the same clone: round 1's detailed route (0 violations, 35.8 GB) and the second layout round, which wrote its database (new buffers eco_split_2 and eco_stage_17 to eco_stage_23); stopped before round 2's detailed route, no sign-off; figures are round 2's opening report on round 1's route",ECO layout round 2,-26.8,-724.6,-11.8,,0,
release-1.3,"make signoff at b0ecf8c from a clean clone (commit unit: a request sent before a HORIZON goes first): global route without overflow, detailed route 0 violations (1 h 53 min, 35.3 GB), layout ECO round 1 written; in round 1's detailed route at the end of its first session, no sign-off yet; figures are the layout step's opening report on the detailed route",route,5.0,0.0,4.6,0,0,
release-1.3.1,"make signoff at e9146fa from a clean clone (RTL and flow of b0ecf8c), run to its end: both layout ECO rounds, detailed routes 0 violations, trim, views check_views PASS; SIGNOFF FAIL on slack: removal in shift mode -11.5 ps at SS (ring_rst_n to u_ring_reset.stage1/stage2 SETN); setup and hold are the sign-off run's worst in func/bist",final (ECO),14.0,0,11.9,0,0,
