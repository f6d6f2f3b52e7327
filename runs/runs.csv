run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
ring_2320,2026-12-20,a2f21ee,ring drc,,,,,2158,
ring_2342,2026-12-20,a2f21ee,ring drc,,,,,2051,
synth_first,2026-12-20,5a36bfe,synth,,,,,,1842854
place_unrepaired,2026-12-20,f4472e5,place,-7.80,-3112.11,,,,1417313
place_repaired,2026-12-20,f4472e5,place,-0.17,-1.04,,,,1422649
place_banks_middle,2026-12-20,0c903fb,place,-0.66,-3.34,-0.31,4551,,1260349
place_banks_south,2026-12-20,0c903fb,place,-0.96,-7.93,-0.36,630,,1262115
place_timing_driven,2026-12-20,0c903fb,place,-0.15,-0.21,-0.33,569,,1262507
place_final,2026-12-20,0c903fb,place,-0.30,-0.62,-0.35,771,,1259682
ci_clean_clone,2026-12-20,ae40f6e,place,-0.30,-0.62,-0.35,,,1259682
place_supply_pins,2026-12-20,f47397d,place,-0.30,-0.62,-0.35,771,,1259682
route_first_grt,2026-12-20,0c903fb,global route,-3.02,-159.40,-0.52,991,,
route_first_drt,2026-12-20,0c903fb,detailed route (stopped at iteration 58),,,,,663,
bank_columns_place,2026-12-20,f510ce7-dirty,place,-0.28,-1.86,-0.15,2040,,
bank_columns_cts,2026-12-20,f510ce7-dirty,clock tree,0.08,0.00,0.07,,,1354773
bank_columns_grt,2026-12-20,f510ce7-dirty,global route,-5.56,-934.51,-1.97,3752,,
bank_rows_edges_place,2026-12-20,f510ce7-dirty,place,0.28,0.00,-0.45,0,,1259148
bank_rows_edges_cts,2026-12-20,f329f41,clock tree,0.20,0.00,0.06,,,1343055
bank_rows_edges_grt,2026-12-20,f329f41-dirty,global route,0.05,0.00,0.08,0,,1345904
bank_rows_edges_drt,2026-12-20,f218c68,detailed route,,,,,0,
scan_buffered_place,2026-12-20,5a594ac,place,0.28,0.00,-0.45,0,,
scan_buffered_cts,2026-12-20,5a594ac,clock tree,0.20,0.00,0.06,,,1348261
scan_buffered_grt,2026-12-20,5a594ac,global route,0.05,0.00,0.10,0,,1351178
scan_buffered_drt,2026-12-20,5a594ac,detailed route and antennas,,,,,0,1353981
first_eco,2026-12-20,1fac013,timing eco (extracted before),0.468,0.00,-0.017,,0,
first_full_signoff,2026-12-20,1fac013,signoff run (full),0.172,,-1.874,,1253,624936
second_build_signoff,2026-12-20,f6b077a,signoff slack/electrical/antenna/routing,-0.359,-1.45,0.048,,0,
second_build_density,2026-12-20,f6b077a,gds density deck,,,,,0,
timer_correlation,2026-12-20,f6b077a,signoff SPEF in the flow's timer,-0.359,,,,,
eco_trial_func,2026-12-20,00f9c97,ECO func pass (trial on the second build),0.166,,-0.051,,0,
eco_trial_shift,2026-12-20,00f9c97,ECO shift pass (trial),,,-1.873,,0,
eco_trial_final,2026-12-20,9c4952b,ECO func pass again and timing report (trial),0.089,0.00,-0.109,,0,
drc_second_build,2026-12-20,f6b077a,signoff drc (full deck with density),,,,,0,
place_rc_corners,2026-12-20,00f9c97,place (capacitance per corner),-0.07,-0.29,-0.33,,,1266364
cts_rc_corners,2026-12-20,00f9c97,clock tree,0.07,0.00,0.08,,,1351980
grt_rc_corners,2026-12-20,00f9c97,global route,0.05,0.00,0.04,0,,1355380
clean_route,2026-12-20,0897494,detailed route (clean checkout),,,,,0,1357961
clean_eco_func,2026-12-20,0897494,ECO func pass,0.079,,-0.010,,0,
clean_eco_shift,2026-12-20,0897494,ECO shift pass,,,-1.774,,0,
clean_eco_final,2026-12-20,0897494,ECO func pass again,-0.035,,0.095,,0,
clean,2026-12-20,0897494,make signoff from a clean checkout (signoff run full),0.064,0.00,-0.021,,0,629784
clean2_eco_shift_final,2026-12-20,feb6151,ECO shift pass again,,,-0.021,,0,
clean2,2026-12-20,feb6151,make signoff from the clean run's third ECO pass (signoff run full: SIGNOFF PASS),0.063,0.00,0.100,,0,629838
clean3_grt,2026-12-21,e1b92b0,global route (clean checkout),0.05,0.00,0.04,0,,1355380
clean3,2026-12-21,e1b92b0,make signoff from a clean checkout (signoff run full: SIGNOFF PASS; final database equal to clean2's),0.063,0.00,0.100,,0,629838
straps_clean2,2026-12-21,2b7d4bc,strap trial on clean2's databases at global route (fix 5 of 5; ring-sized vias),-0.02,-0.02,0.08,0,,
release_grt,2026-12-21,2b7d4bc,global route with the hot-spot straps (clean checkout),0.03,0.00,0.03,0,,1355123
release,2026-12-21,2b7d4bc,make signoff from a clean checkout with the straps (SIGNOFF FAIL: routing; drc; lvs; slack; electrical),-0.179,-0.179,0.103,,344,
closure_release,2026-12-21,5486240,closure stage on release's last ECO pass (one func pass),0.094,0.00,0.103,,,
rung_grt,2026-12-21,82c69dc,global route with 17 straps and the mesh's vias (clean checkout),0.05,0.00,0.10,0,,1355155
rung_route,2026-12-21,82c69dc,detailed route with 17 straps and the mesh's vias (clean checkout),,,,,0,1357763
spread_trial,2026-12-21,979897e,clock-buffer spread of one box on clean2's strapped final database (estimate: virus spots VDD 0 and VSS 1),,,,,,
spread_grt,2026-12-21,d3ce88b,global route after the clock spread stage on rung's clock trees,0.05,0.00,0.10,0,,1354907
release1,2026-12-21,979897e,make signoff from a clean checkout with the straps and the closure stage (signoff run full: SIGNOFF PASS; all 13 own steps passed),0.197,0.00,0.099,,0,629655
release2,2026-12-21,d3ce88b,make signoff from a clean checkout with the clock spread stage (stopped in DRC by the machine's shutdown; no verdict),0.380,0.00,0.103,,,
spread_strap_trial,2026-12-21,72e6807,one VSS strap at x 1521 um laid on release3's final database (estimate: virus VSS 5.42 to 5.41 mV; hot spots VSS 1 to 0),,,,,,
release3,2026-12-21,c231d29,make signoff from a clean checkout with the clock spread stage (SIGNOFF FAIL: clocks; clock slew 167.7 ps at one register at typical; all 13 own steps passed),0.380,0.00,0.103,,0,629328
release4,2026-12-21,72e6807,make signoff from a clean checkout with the second strap pass (signoff run full: SIGNOFF PASS; all 13 own steps passed; no hot spot left),0.402,0.00,0.101,,0,629531
release5,2026-12-21,ab5c123,make signoff from a clean checkout with a buffer for each register on an inner clock-tree net (signoff run full: SIGNOFF PASS; all 13 own steps passed; no hot spot; tagged v1.0),0.084,0.00,0.102,,0,630054
spread_strap_grt,2026-12-21,72e6807,global route with guides of release3 and release4's spread databases: Metal5 near banks 0.450 to 0.452 mm2,0.06,0.00,0.10,0,,1355306
eco1,2026-12-22,9fb1e51,functional ECO of release 1.1 to GDS on release5's database; signoff run stopped after 19 checks: 1371 nets without wires and 252 unequal registers,0.055,0.00,0.101,,,
eco3,2026-12-22,dde2c03,functional ECO patch stage without gate reuse or ties by signature and without the patched-module scope: equiv 17 unequal registers,,,,,,
eco4,2026-12-22,dde2c03,functional ECO patch stage copying every register of a patched module: equiv 13 unequal registers; route stage stopped on GRT-0116 congestion,,,,,,
eco5,2026-12-22,dde2c03,functional ECO route stage with global_route -allow_congestion (not committed): guides miss pins (DRT-0222),,,,,,
eco6,2026-12-22,ba1d790,functional ECO patch stage with the edits inside one incremental global-route session (not committed): still maze routing after 25 minutes and stopped,,,,,,
eco7,2026-12-22,8cc1e87,functional ECO patch stage reusing database nets only through buffers; every register of a patched module copied: equiv passes,,,,,,
eco8,2026-12-22,8cc1e87,functional ECO patch stage with reuse only where ABC proves it: equiv and rtl pass; 1726 cells added; 1448 gates swept; route stopped at 4896 violations,,,,,,
eco9,2026-12-22,4b918cb,functional ECO route stage on box guides with Metal2 kept to the pins: 5164 violations after pass 2; stopped,,,,,,
eco10,2026-12-22,4b918cb,functional ECO route stage with 999 covered nets routed again: 1609 violations after pass 6; stopped,,,,,,
eco11,2026-12-22,88f37ba,functional ECO route stage with two free sites around new cells: 191 violations at pass 16; stopped,,,,,,
eco12,2026-12-22,3d055e2,functional ECO route stage without Metal3 and Metal4 guides over the SRAMs: 89 violations at pass 11; stopped,,,,,,
eco13,2026-12-22,00b51e4,functional ECO route stage with 20 passes and two reroutes: 138 then 260 violations; stopped,,,,,,
eco14,2026-12-22,44364a4,functional ECO route stage with widened guides on reroute: 258 violations; stopped,,,,,,
eco15,2026-12-22,85edc0a,functional ECO route stage with the global router given only the patched nets: 0 violations at pass 4; repair_antennas crashed,,,,0,,
eco16,2026-12-22,4409d8b,functional ECO route and closure with the flow's own antenna diodes: route 0 violations; closure func slow setup after the first pass,-1.835,-6.239,-0.001,,0,
eco17,2026-12-22,accaa45,functional ECO patch stage with reuse radius 100 um and mean placement: placement estimate -0.440 ns before and after repair_design,-0.440,-0.489,,,,
eco18,2026-12-22,accaa45,functional ECO to GDS with reuse radius 100 um and median placement: closure pass after 2 func passes; signoff run FAIL on frozen; goals; clocks; electrical; parasitics,0.060,0.000,0.063,,0,
eco19,2026-12-22,b58924f,functional ECO with own scan enable buffers per eight registers: stopped after the route stage (spare flop still on a far leaf),,,,,0,
eco20,2026-12-22,958c43b,functional ECO to GDS with spare flops on near leaves: closure pass after 2 func passes and 1 shift pass,0.076,0.000,0.031,,0,
eco21,2026-12-22,d6250ce,functional ECO to GDS with new registers on leaves within 300 um: closure pass after 2 func passes; signoff run SIGNOFF OPEN (parasitics tool row only),0.081,0.000,0.099,,0,
eco22,2026-12-22,9bc0f23,functional ECO finish stage and GDS again on eco21's closed database with the wire order for extraction: signoff run SIGNOFF PASS,0.081,0.000,0.099,,0,
release11,2026-12-22,14d2252,make signoff from a clean checkout of release 1.1: release 1.0 rebuilt and the functional ECO applied (signoff run full on channel_estimator_eco: SIGNOFF PASS; all 13 own steps passed; no hot spot; tagged v1.1),0.081,0.000,0.099,,0,642049
power_baseline,2026-12-22,4311232,power summary of run release11's final database with its extraction (74.00 mW virus window; 42.30 mW header window; clock trees 27.78 and 21.72 mW) and with placement parasitics (71.36 and 39.98 mW),,,,,,
cts_t7,2026-12-23,aca4929,clock trees for power at the tree stage: core_clk tree 824 cells 6.18 mW (slow; estimate) against 1380 and 19.80; skew core 0.227 smp 0.175 brd 0.106 ns; no register on an inner net,0.09,0.00,0.08,,,
lp1,2026-12-23,1557121,make signoff of release 1.1's RTL in the base flow with spares: stopped at the global route gate (97 gcells of no capacity counted as overflow; repair skipped),-0.773,-53.69,-0.03,97,,1363767
lp2,2026-12-23,5d91597,make signoff with 28 clock gates and release 1.0's tree: global route clean after repair; power estimate at the tree stage 50.30 mW virus and 17.60 mW header,0.01,0.00,0.10,0,,1355281
lp3,2026-12-23,433f5e4,tree stage of the clock trees for power on lp2's placed database with 28 gates: core_clk skew 0.995 ns and clock-pin slew 0.396 ns at typical (estimate); stopped,0.07,0.00,0.08,,,1305628
cts_t11,2026-12-23,d183148,clock trees at the tree stage on run lp3's placed database (28 gates): core_clk tree 922 cells 6.23 mW (slow; estimate); skew core 0.444 smp 0.171 brd 0.130 ns against 0.995 0.204 0.160 in lp3; worst clock-pin slew 0.312 ns slow and 0.255 ns typical; no register on an inner net,0.07,0.00,0.08,,,
lp4,2026-12-23,89d058b,tree stage of release 1.0's tree with the fanout split on lp2's placed database (one copy added); stopped once release12 started,0.00,0.00,0.07,,,
release12,2026-12-23,89d058b,make signoff from a clean checkout of release 1.2 (signoff run full on channel_estimator_lp: SIGNOFF PASS at 52.21 mW; clock report failed on the skew targets),0.083,0.000,0.101,0,0,629985
t1,2026-12-23,221390d,balance step at the tree stage on release12's placed database: core_clk 0.703 ns once routed (the table SRAM's read gate 207 um from its buffer); stopped after the func ECO pass,0.22,0.00,0.02,0,,
t2,2026-12-23,49e0304,balance step and leaf trim at the tree stage and two clock ECO passes (scripts of 9600001) on release12's placed database: SIGNOFF PASS at 48.77 mW; sign-off clock skew 0.203 ns; clock-pin slew 134.6 ps typical,0.221,0.000,0.066,0,0,608784
t3,2026-12-23,bd8c26d,t2 with the gates beside their subtree roots and the clock ECO of fbad478: clock report core_clk 0.203 smp_clk 0.154 brd_clk 0.118 ns; a trimmed leaf at 0.229 ns typical clock-pin slew; stopped before sign-off,,,,0,,
release12b,2026-12-23,ebb592e,make signoff from a clean checkout of release 1.2 with balanced clock trees (SIGNOFF PASS at 47.10 mW; clock report: core_clk 0.169 ns met; smp_clk 0.158 and brd_clk 0.139 ns missed; one hot spot left),0.239,0.000,0.100,0,0,602938
release13,2026-12-23,e48f0d8,make signoff from a clean checkout of release 1.2.1's RTL: SIGNOFF FAIL on parasitics (two spare tie nets split by the extractor's wire order) and clocks (two spare flop clock pins at 188.9 ps typical); clock report core_clk 0.199 smp_clk 0.180 brd_clk 0.154 ns,0.219,0.000,0.080,0,0,610430
fit1,2026-12-24,c90028a,trial third clock pass sizing the smp_clk and brd_clk tree buffers in closed loop on release13's second-pass database: register spread 0.190 to 0.118 ns and 0.156 to 0.100 ns once rerouted and extracted; not put into the flow,,,,,0,
release14,2026-12-24,87da3c1,make signoff from a clean checkout of release 1.2.1 (far registers moved in the first clock pass; wire order after finish): SIGNOFF PASS at 47.92 mW; clock report core_clk 1.041 smp_clk 0.190 brd_clk 0.154 ns missed; 13 hot spots,0.212,0.000,0.077,0,0,610847
clk1,2026-12-24,fc967d6,trial clock passes and two size fits on a copy of release14's routed database with sibling leaves beside their leaf buffers: register spread core_clk 0.178 ns; smp_clk 0.235/0.157/0.138 ns and brd_clk 0.156/0.100/0.063 ns after the second clock pass and each fit,,,,,0,
t1,2026-12-24,b4fbbe7,trial build to the closure stage (stopped on a shift-mode capacitance miss of 0.31 pF against 0.30); second closure database: spread core_clk 0.163 smp_clk 0.093 brd_clk 0.070 ns; far spares on a leaf with antenna diodes at 0.271 ns slew; hot spots 2 virus and 1 header,0.380,0.000,0.099,0,0,
release15,2026-12-24,f497083,make signoff with four strap passes and two size fits (shift-pass sizing taken in): SIGNOFF FAIL on clocks (spare_1_10 clock pin 212.96 ps typical),0.192,0.000,0.100,0,0,605260
release16,2026-12-24,f232b71,make signoff of release 1.2.2 (from d07f36e with f232b71's eco.tcl taken in before routing): SIGNOFF PASS at 47.34 mW; clock report core_clk 0.282 missed; smp_clk 0.073 and brd_clk 0.064 ns met; no hot spot,0.407,0.000,0.076,0,0,605111
release16b,2026-12-24,ae299a1,release16's databases with a third clock pass before the closure: core_clk 0.196 ns on the closure database but SIGNOFF FAIL on clocks (u_capture_sram0.read_q clock pin 155.28 ps typical),0.406,0.000,0.076,0,0,605130
rel17t-a,2026-12-24,012bfe2,release16's build folder from the first clock pass (diodes off emptied leaves and a third clock pass): func pass crashed in repair_antennas on a diode name that the removal left free,,,,,,
rel17t,2026-12-24,ea67180,release16's build folder from the first clock pass: clock report core_clk 0.200 smp_clk 0.098 brd_clk 0.065 ns; sign-off read release16's GDS (lvs and drc failed on the read-back) until the GDS was streamed again with bfb2bf3's DEF rule: SIGNOFF PASS at 47.27 mW,0.393,0.000,0.076,0,0,604837
rel18t,2026-12-24,d98d9af,release16's build folder; balance.tcl made it start at the tree stage; stale GDS as rel17t; clock report smp_clk 0.101 and brd_clk 0.123 ns missed,,,,,,
rel18,2026-12-24,d98d9af,make signoff from an empty build folder with a floor in the size fit: SIGNOFF PASS at 47.31 mW; clock report core_clk 0.200 met; smp_clk 0.101 and brd_clk 0.123 ns missed,0.396,0.000,0.087,0,0,606140
rel19,2026-12-24,bfb2bf3,make signoff from an empty build folder: ended by the session stop in detailed routing; no figures,,,,,,
rel20,2026-12-24,9d58387,make signoff from an empty build folder (flow of bfb2bf3): SIGNOFF PASS at 47.27 mW; all 14 own steps passed; clock report core_clk 0.200 smp_clk 0.098 brd_clk 0.065 ns; equal to rel17t,0.393,0.000,0.076,0,0,604837
rel21,2026-12-24,711b3bb,release build: make signoff from an empty build folder: SIGNOFF PASS at 47.27 mW; all 14 own steps passed; clock report core_clk 0.200 smp_clk 0.098 brd_clk 0.065 ns; reset window 1.961 to 0.578 ns before the edge,0.393,0.000,0.076,0,0,604837
base,2026-12-25,c48b29e,make gds from an empty build folder: the release 1.2.3 layout again; tm2-space 2 places at 2.50 um; antenna-strict 3 SRAM inputs over 220 (239.7 230.7 227.1),,,,,,
relA1,2026-12-25,6225062,make signoff from an empty build folder with the new ring; block diodes of 9649914 at global route (2329); stopped in the fit passes (a rebuffered BIST net left 3 pins 551.6 um from its diode),,,,0,,
relA2,2026-12-25,030ca42,from global route: 114 diodes after the repair; stopped at the detailed-route gate at -0.40 ns,-0.40,,,0,,
relA3,2026-12-25,f2affe9,from global route: stopped at the stage's check with 159 pins without a diode,,,,0,,
relB1,2026-12-25,7207e7e,trial from global route: stopped at the stage's check with 224 pins without a diode,,,,0,,
relA4,2026-12-25,0f5683a,from global route with diodes beside SRAM and pad inputs and the cells they drive: closure func setup -0.772 and shift hold -2.039 ns; stopped,-0.772,-17.180,-2.039,0,0,
relB2,2026-12-25,38d62f6,trial from global route: setup judged on the finished route (-0.184 then -0.02 ns); stopped in the ECO passes,-0.02,,,0,,
relA5,2026-12-25,4527950,from global route with diodes at SRAM and pad inputs only: stopped at the detailed-route gate at -0.289 ns,-0.289,,,0,,
relA6,2026-12-25,aad659b,from global route: -0.13 ns at global route; closure func setup -0.553 then -0.368 then -0.306 ns on the BIST pattern chain: CLOSURE FAIL,-0.306,-5.376,0.101,0,0,
relB,2026-12-25,4527950,release 1.2.4 build with BLOCK_DIODES=pads from global route: SIGNOFF PASS at 47.25 mW; 10 of 14 own steps (clock report smp_clk 0.103 ns; own IR feed check; hot spots and publish not run); tm2-space none; antenna-strict 2 SRAM inputs over 220,0.370,0.000,0.076,0,0,604268
relC,2026-12-26,e99128a,release build stopped in placement: the next commit changed only the drop maps' scripts,,,,,,
relD,2026-12-26,13f731c,release 1.2.5 build from a clean clone: SIGNOFF PASS at 47.33 mW; 14 of 14 own steps (smp_clk 0.082 ns; hot spots none); antenna-strict 5 inputs over 200 and none over 220; tm2-space none,0.379,0.000,0.070,0,0,604264
