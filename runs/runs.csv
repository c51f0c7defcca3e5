run,rtl,stage_reached,cells,cell_area_um2,utilization_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_vt_library,rtl/ snapshot with the RVT clock gate,synthesis (stopped),,,,,,,,,,synth_vt_library.rst
floorplan_grid,rtl/ snapshot with the LVT clock gate,power grid,71035,9047.8 (scan flops counted),53.8 (die sizing),35.3 (synthesis),,,,,,floorplan_grid.rst
synth_abc_slvt,rtl/ snapshot before 22234ba,synthesis,73853,,,37.2,+254.0 (unplaced),,,,,synth_lvt_mapping.rst
synth_lvt_mapping,rtl/ snapshot before 22234ba,synthesis,74050,,53.7 (start),0.0,+184.6 (unplaced),,,,,synth_lvt_mapping.rst
place_first_rtl,rtl/ snapshot before 22234ba,detailed placement,73620,9230.4,53.0,0.0,+23.1,0,-14.4 (ideal clock),0.099 (placement); 0 (global route),not run,place_first_rtl.rst
synth_length_128,22234ba with LENGTH 128,synthesis,75547,9450.5 (scan flops counted),,0.0,,,,,,synth_lengths.rst
synth_length_512,22234ba with LENGTH 512,synthesis,92151,11407.1 (scan flops counted),,0.0,,,,,,synth_lengths.rst
place_rtl_22234ba_first,22234ba,detailed placement,77249,9588.8,53.1,0.0 (20 cells),+136.6,0,-14.5 (ideal clock),,not run,place_rtl_22234ba.rst
place_rtl_22234ba,22234ba,detailed placement,77202,9581.1,53.0,0.0,+107.8,0,-14.9 (ideal clock),0.10 (placement); 0 (global route),not run,place_rtl_22234ba.rst
ci_untimed_global_place,22234ba with GPL_TIMING_DRIVEN=0,global placement,78515,9742.0,53.8,0.0,-277.1,-8134.2,-15.2 (ideal clock),0.099 (placement),not run,ci_flow_time.rst
cts_first,ab9e181,clock tree (stopped in POST_CTS_TCL),78318 (before hold buffers),,,,+84.1,0,+7.5 (both corners after repair),,not run,cts_first.rst
route_first,22234ba (flow of 66550a4),GDS and whole sign-off,82877 (placed),10151.4,55.7,,+98.0 (SS; sign-off),0,+0.4 (FF; sign-off),0 (global route),0 (router and deck),route_first.rst
trial_fanout20_hb,22234ba (flow of 74b6a63 with max fanout 20 and HB cells),global route,77509 (placed),,,0.0,+0.2 (global route),0,+7.2 (after the tree),0 (global route),not run,closure_trials.rst
trial_fanout20_nohb,22234ba (as above without HB cells),clock tree,,,,,+15.6 (after the tree),0,+7.6 (after the tree),,not run,closure_trials.rst
trial_slew270,22234ba (flow of 82e1a5b),global route,77081 (placed),,,0.0,+29.6 (global route),0,+10.0 (global route),0 (global route),not run,closure_trials.rst
clean_rebuild_1,22234ba (flow of 9829e2d),GDS and whole sign-off (clean clone),80674 (placed),10033.7,55.1,0.23,+71.3 (SS; sign-off),0,-4.8 (SS; sign-off),0 (global route),0 (router and deck),clean_rebuild_1.rst
clean_rebuild_2,22234ba (flow of d26294f),GDS and whole sign-off (clean clone),89563 (placed),10681.7,58.1,0.20,+68.9 (SS; sign-off),0,+8.1 (FF; sign-off),0 (global route),0 (router and deck),clean_rebuild_2.rst
release_1_0,22234ba (flow of 68c24aa),GDS; whole sign-off; views; --release (clean clone),89563 (placed),10681.7,58.1,0.20,+68.9 (SS; sign-off),0,+8.1 (FF; sign-off),0 (global route),0 (router and deck),release_1_0.rst
trial_hold16_inputs30,22234ba (flow of 68c24aa; hold margin 16 ps plus 14 on inputs; 4 threads),GDS; sign-off slack clocks electrical size only,83979 (placed),,,0.22,+68.1 (SS; sign-off),0,+7.6 (FF; sign-off),0 (global route),0 (router); deck not run,hold_margin_trial.rst
views_pin_access,22234ba (release 1.0 layout; views flow with pin cut-outs and supply pins),views written and checked (no layout stage),,,,,,,,,0 (wrapper route),views_pin_access.rst
hold_trunk_taps,22234ba (release 1.0 placement; memories tapped straight onto trunk nets; 10 ps margin; 15 ps more on inputs),GDS; sign-off slack clocks size power only,,,,,+71.4 (SS; sign-off),0,+2.5 (FF; sign-off); port skew 49.7 ps over 46.85,0 (global route),0 (router); deck not run,hold_recovery.rst
hold_route_eco,22234ba (hold_trunk_taps layout; hold repair after detailed route on extracted parasitics),detailed route of the repair (crashed),,,,,,,,,599023 at 30% of the first pass; SIGSEGV,hold_recovery.rst
hold_by_class,22234ba (flow of d803071; release 1.0 placement),GDS and whole sign-off with --record,79717 (placed),9965.6,54.8,,+71.1 (SS; sign-off),0,+5.0 (FF; sign-off),0 (global route),0 (router and deck),hold_recovery.rst
release_1_1,22234ba (flow of 64ad056),GDS; whole sign-off; views; --release (clean clone),79717 (placed),9965.6,54.8,0.23,+71.1 (SS; sign-off),0,+5.0 (FF; sign-off),0 (global route),0 (router and deck),release_1_1.rst
grade_1200_paths,22234ba (release 1.1 layout timed at 833 ps with the g1200 constraints; sign-off's SS parasitics),timing only (no layout stage),79717 (placed),,,0.23,-32.9 (SS; own timing),-59.0,,,,grade_1200.rst
grade_1200_first,22234ba (flow of this record; g1200 constraints; no repair after route),GDS; sign-off placement size grid macros parasitics electrical slack corners power clocks routing ir,79480 (placed),9947.5,54.7,0.24 (187 of 79480),+27.3 (SS; sign-off),0,+4.6 (FF; sign-off),0 (global route),0 (router); deck not run; electrical failed (scan_in[6] port unbuffered),grade_1200.rst
drc_whole_die_1_1,22234ba (release 1.1 layout of 64ad056; GDS copied unchanged),whole-die DRC of the final GDS (flow deck on 66 windows; no flow stage ran),,,,,,,,,0 outside the stock rules; 219706 stock markers in 15 rules,drc_whole_die.rst
route_repair_guides_all,22234ba (release 1.1 layout; flow/route_repair.tcl; hold margin 12 ps; stored guides on every net),detailed route of the repair (stopped),79717 (placed) + 439 hold buffers,,,,+71.1 (SS; flow extraction before repair),0,+5.0 (FF; flow extraction before repair); +12.0 estimated after,,598385 at 30% of the first pass,route_repair.rst
route_repair_guides_changed,22234ba (release 1.1 layout; flow/route_repair.tcl; hold margin 12 ps; guides on the 878 changed nets only),detailed route of the repair (crashed after the first pass),79717 (placed) + 439 hold buffers,,,,+71.1 (SS; flow extraction before repair),0,+5.0 (FF; flow extraction before repair); +12.0 estimated after,,1558160 after the first pass; SIGSEGV,route_repair.rst
route_repair_control,22234ba (release 1.1 layout; 5_2_route.odb read and routed again with no edit and no extraction; guides on one net),first pass of detailed route only,79717 (placed),,,,,,,,235 after the first pass,route_repair.rst
route_repair_extraction_test,22234ba (release 1.1 5_2_route.odb; extract_parasitics in the session; wires compared before and after),extraction only (no layout stage),79717 (placed),,,,,,,,821 of 822 sampled wires rewritten by the extraction,route_repair.rst
route_repair_g1200_changed_guides,22234ba (g1200 layout of e1d36e6; extraction in its own session; guides on the 740 changed nets),detailed route of the repair (stopped after three passes),80051 (placed with 371 hold buffers),,,,+27.4 (SS; flow extraction before repair),0,+7.2 (FF; flow extraction before repair),,281 after the third pass,route_repair.rst
route_repair_g1200,22234ba (g1200 layout of e1d36e6; extraction in its own session; guides on every net; margin 12 ps),repair stage complete (5_route.odb),80051 (placed with 371 hold buffers),,,0.22,+27.5 (SS; flow extraction after repair),0,+11.5 (FF; flow extraction after repair),,0 (router),route_repair.rst
route_repair_base_20155ed,22234ba (base layout of the release build of 20155ed; DRT-1231 retry with escapes),repair stage failed (FLW-0793 after three routes),,,,,+78.7 (SS; flow extraction before repair),0,+7.0 (FF; flow extraction before repair),,544 router markers after the third route,route_repair.rst
views_g1200_own_wire,22234ba (g1200 layout of the release build of 58cd843; views check of e6dc534),views written and read back,80051 (placed),,54.9,0.22,,,,,346 of 346 wrapper nets routed with 0 violations; doctored abstract without the own wire failed on 16 shapes round 7 pins,release_1_2.rst
route_repair_base_58cd843,22234ba (base layout of the release-run clone; repair stage of 58cd843 with the whole-die route),repair stage failed (FLW-0791 after the whole-die route),,,,,+78.7 (SS; flow extraction before repair),0,+7.0 (FF; flow extraction before repair),,544 router markers after the whole-die route,route_repair.rst
release_1_2_g1200,22234ba (g1200; layout built from empty in the release-run clone at 20155ed and 58cd843; last steps at e6dc534),signed off (SIGNOFF PASS; VIEWS PASS; whole-die DRC 0 markers outside stock rules),80051 (placed),9991.0,54.9,0.22,+27.5 (SS),0,+11.5 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
release_1_2_base,22234ba (base; release-run clone at 20155ed and 58cd843),repair stage failed (no final layout),,,,,+78.7 (SS; flow before repair),0,+7.0 (FF; flow before repair),,544 router markers in the repair stage,release_1_2.rst
route_repair_base_control,22234ba (copy of the base 5_2_route.odb of the release-run clone; repair stage of 58cd843 without repair_timing; scratch variant base_probe),whole-die route of the stage's session (control),(no cell added),,,,+78.7 (SS; flow extraction),0,+7.0 (FF; flow extraction),,0 router markers after 7 passes (32.6 min),route_repair.rst
route_repair_base_padding,22234ba (copy of the base 5_2_route.odb; repair stage of 58cd843 with 136 clock-tree cells padded by one site in its placement; scratch variant base_probe2),detailed route of the repair (stopped at the first DRT-1231),,,,,+78.7 (SS; flow extraction before repair),0,+7.0 (FF; flow extraction before repair),,475 and 272 markers after the first two passes (as trial 10),route_repair.rst
route_repair_base_guides,22234ba (copy of the base 5_2_route.odb; repair of 58cd843 without the route; guides of every net compared before and after the incremental global route; scratch variant base_probe4),repair and placement only (no route),(400 hold buffers),,,,+78.7 (SS; flow extraction before repair),0,+7.0 (FF; flow extraction before repair),,0 nets outside the 800 changed ones with new guides,route_repair.rst
route_repair_base_pin_access,22234ba (copy of the base 5_2_route.odb; pin_access alone; with the 400 new cells at trial 10's places; and padded by one site),pin access only,,,,,,,,,preferred access points of 261822 pins equal in all three,route_repair.rst
route_repair_base_first_route,22234ba (copy of the base 5_2_route.odb; repair of 58cd843; whole-die route from the kept guides as the session's first route; scratch variant base_probe5),whole-die route of the repair (8 passes allowed),(400 hold buffers),,,,+78.7 (SS; flow extraction before repair),0,+7.0 (FF; flow extraction before repair),,0 after 5 passes (5939; 483; 201; 2; 0),route_repair.rst
route_repair_base_cd3b4ed,22234ba (base layout of the release-run clone; three-session repair stage of cd3b4ed),repair stage complete (changed-net route stopped on DRT-1231 after 21 min; whole-die route in a new session 29.0 min),80101 (placed with 400 hold buffers),9994.2,54.9,0.22,+79.9 (SS; flow extraction after repair),0,+9.5 (FF; flow extraction after repair),,0 (router),route_repair.rst
route_repair_g1200_cd3b4ed,22234ba (g1200 layout of the release-run clone; three-session repair stage of cd3b4ed),repair stage complete (740 nets routed again in 24.2 min),80051 (placed with 371 hold buffers),9991.0,54.9,0.22,+27.5 (SS; flow extraction after repair),0,+11.5 (FF; flow extraction after repair),,0 (router),route_repair.rst
release_1_2_g1200_3448272,22234ba (g1200; release run: layout from empty in one clone at 20155ed up to detailed route and cd3b4ed from the repair stage; checks at 3448272),signed off (SIGNOFF PASS; --release SIGNOFF PASS; VIEWS PASS; whole-die DRC 0 markers outside stock rules),80051 (placed),9991.0,54.9,0.22,+27.5 (SS),0,+11.5 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
release_1_2_base_3448272,22234ba (base; release run: layout from empty in one clone at 20155ed up to detailed route and cd3b4ed from the repair stage; checks at 3448272),SIGNOFF OPEN (hold goal pending at +9.5 ps); VIEWS PASS; whole-die DRC 0 markers outside stock rules,80101 (placed),9994.2,54.9,0.22,+79.9 (SS),0,+9.5 (FF; goal +10 pending),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
release_1_2_base_oom,22234ba (base; make signoff at 3448272 beside g1200's sign-off run and two whole-die DRCs),make signoff failed (signoff run killed by the out-of-memory killer after 712 s; own checks passed),80101 (placed),,,,,,,,,release_1_2.rst
route_repair_base_d8c4a06,22234ba (base; release run of 1.2 from empty at d8c4a06; hold margin 14 ps; DRT-1231 retries in new sessions),repair stage complete (991 hold buffers; route of the changed nets stopped twice on DRT-1231 and ended clean in its third session: 1983 nets in 33.3 min),80692 (placed),10037.3,55.1,0.22,+78.5 (SS; flow extraction after repair),0,+11.9 (FF; flow extraction after repair),,0 (router),route_repair.rst
route_repair_g1200_d8c4a06,22234ba (g1200; release run of 1.2 from empty at d8c4a06; hold margin 14 ps; DRT-1231 retries in new sessions),repair stage complete (889 hold buffers; stopped once on DRT-1231 and ended clean in its second session: 1776 nets in 29.6 min),80569 (placed),10028.8,55.1,0.22,+27.5 (SS; flow extraction after repair),0,+11.5 (FF; flow extraction after repair),,0 (router),route_repair.rst
release_1_2_base_d8c4a06,22234ba (base; release run: layout from empty at d8c4a06),make signoff SIGNOFF FAIL (goals: signoff/pending still listed the hold goal that the layout meets; every other check passed); --release SIGNOFF FAIL for the same row; VIEWS PASS,80692 (placed),10037.3,55.1,0.22,+78.5 (SS),0,+11.9 (FF),,0 (router),release_1_2.rst
release_1_2_base_52dcc2c,22234ba (base; release run: layout from empty at d8c4a06; checks at 52dcc2c),signed off (SIGNOFF PASS; --release SIGNOFF PASS; VIEWS PASS; whole-die DRC 0 markers outside stock rules),80692 (placed),10037.3,55.1,0.22,+78.5 (SS),0,+11.9 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
release_1_2_g1200_52dcc2c,22234ba (g1200; release run: layout from empty at d8c4a06; checks at 52dcc2c),signed off (SIGNOFF PASS; --release SIGNOFF PASS; VIEWS PASS; whole-die DRC 0 markers outside stock rules),80569 (placed),10028.8,55.1,0.22,+27.5 (SS),0,+11.5 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
probe_hold_take_back,22234ba (base and g1200; release builds of d8c4a06; read-only repair session with RSZ repair_hold debug output),repair only (nothing written): one buffer per grade inserted at the worst endpoint and taken back (base hold5589; g1200 u_spectral_mul/hold5591); Buffers column falls to zero there; RSZ-0032 585 and 589 of 991 and 889,,,,,,,+16.7 and +16.4 (FF; the probe's own timing of the endpoint left; 11.9 and 11.5 after the stage),,,route_repair.rst
probe_hold_take_back_net,22234ba (base and g1200; release builds of d8c4a06; read-only repair sessions; the endpoint's path and net after the repair),"repair only (nothing written): the taken-back buffer absent from the database and from OpenSTA's netlist in both grades; the flop's output net on estimated parasitics (base 4.2 fF against 2.9 fF extracted, clock-to-output 38.1 against 33.3 ps; g1200 4.8 against 3.2 fF, 40.2 against 36.2 ps); sta::delays_invalid changes nothing (base)",,,,,,,+16.7 and +16.4 (FF; session estimates; 12.0 and 11.7 extracted),,,route_repair.rst
release_1_2_g1200_e46d2ac,22234ba (g1200; release run of 1.2 from an empty build at the release commit e46d2ac),signed off (make signoff-g1200 SIGNOFF PASS 13373 s; --release SIGNOFF PASS 631 s; VIEWS PASS 437 s; whole-die DRC 0 markers outside stock rules 2857 s),80569 (placed),10028.8,55.1,0.22,+27.5 (SS),0,+11.5 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
release_1_2_base_e46d2ac,22234ba (base; release run of 1.2 from an empty build at the release commit e46d2ac),signed off (make signoff SIGNOFF PASS 15359 s; --release SIGNOFF PASS 588 s; VIEWS PASS 389 s; whole-die DRC 0 markers outside stock rules 2620 s),80692 (placed),10037.3,55.1,0.22,+78.5 (SS),0,+11.9 (FF),,0 (router); 0 deck markers outside 15 stock rules,release_1_2.rst
layout_868b067_base,7d10d8d (base; make signoff from an empty build at 868b067),"GDS and whole sign-off: SIGNOFF FAIL (clocks: port skew 51.1 ps over 46.85 at SS, 10 of 354 port registers; goals and record: setup +48.2 ps at SS under the +60 ps goal)",80167 (placed),9998.7,55.0,,+48.2 (SS; sign-off),0,+11.3 (FF; sign-off),,0 (router),layout_stream_in.rst
layout_868b067_g1200,7d10d8d (g1200; make signoff-g1200 from an empty build at 868b067),"repair stage (stopped in its second route session after DRT-1231); flow read +21.6 ps setup at SS and a port register 45.4 ps after the mean (limit 41.65)",,,,,+21.6 (SS; flow before repair),,+7.6 (FF; flow before repair),,,layout_stream_in.rst
layout_bcc0d5c_base,7d10d8d (base; repair stage at bcc0d5c on run 1's detailed route),"repair stage and final; port registers on new buffers from the trunk: largest offset 27.9 ps, but the trunk's load made half the register tree 19 ps later: setup +55.5 ps at SS, hold +3.8 ps at FF (flow, extracted); sign-off stopped",,,,,+55.5 (SS; flow),,+3.8 (FF; flow),,0 (router),layout_stream_in.rst
layout_efc9d85_base,7d10d8d (base; repair stage at efc9d85 on the detailed route of 868b067; run 3),"signed off (make signoff SIGNOFF PASS 7167 s with the stages before the repair reused; goals 12 of 12; record 19 of 19; port skew 44.4 ps of 46.85; VIEWS PASS 531 s; whole-die DRC 0 markers outside stock rules 3021 s)",80165 (placed),9998.6,55.0,0.17,+69.7 (SS),0,+11.3 (FF),,0 (router); 0 deck markers outside 15 stock rules,layout_stream_in.rst
layout_efc9d85_g1200,7d10d8d (g1200; repair stage at efc9d85 on the detailed route of 868b067; second round and checks at 5d4717d; run 3),"signed off (make signoff-g1200 SIGNOFF PASS 1788 s with the stages before the second repair round reused; goals 9 of 9; record 18 of 18; port skew 39.0 ps of 41.65; VIEWS PASS 384 s; whole-die DRC 0 markers outside stock rules 2432 s)",79981 (placed),9989.5,54.9,0.21,+18.9 (SS),0,+10.8 (FF),,0 (router); 0 deck markers outside 15 stock rules,layout_stream_in.rst
layout_5d4717d_base,7d10d8d (base; make signoff from an empty build at 5d4717d; run 4),"signed off (make signoff SIGNOFF PASS 7139 s; every stage database to 6_final.odb equal to run 3's by MD5; VIEWS PASS 432 s; whole-die DRC 0 markers outside stock rules 2608 s)",80165 (placed),9998.6,55.0,0.17,+69.7 (SS),0,+11.3 (FF),,0 (router); 0 deck markers outside 15 stock rules,layout_stream_in.rst
layout_5d4717d_g1200,7d10d8d (g1200; make flow-route from an empty build at 5d4717d; run 4),"detailed route (3496 s); databases to 5_2_route.odb equal to run 1's by MD5; repair stage not run",,,,,,,,,,layout_stream_in.rst
