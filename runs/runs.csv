run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,instances,commit,record
r01,synth,-14,,,,,14410.6,45643,7a12c99,r01_first_synthesis.rst
r02,place,86.5,0.0,-13.2,,,15848,54870,3702895,r02_first_placement.rst
r03a,cts,28.7,0.0,9.9,,,16432,,92c61ac,r03_clock_skew_bound.rst
r03b,cts,49.8,0.0,10.0,,,16535,62746,5be08ac,r03_clock_skew_bound.rst
r04,route,61.5,0.0,10.0,114,129,16690,64366,5be08ac,r04_first_route.rst
r05,synth,,,,,,14717.2,46870,7097275,r05_miss_depth.rst
r06,crossings (place),,,,,,,,a04de3f,r06_crossings.rst
r07,synth,-23,,,,,14733.8,47748,c7256e4,r06_crossings.rst
r07,place,48.7,0.0,-13.9,,,16201,56800,c7256e4,r06_crossings.rst
r07,crossings (place),,,,,,,,c7256e4,r06_crossings.rst
r08,route,30.1,,,30,0,,,1bbfe30,r08_reorder_pins_and_chain_order.rst
r09,final,35.5,0.0,8.4,30,0,16726,61888,1bbfe30,r09_timing_signoff.rst
r10,final checks,,,,,,,,1bbfe30,r10_own_checks_and_views.rst
r11,signoff,35.5,0.0,8.4,30,0,16726,61888,1bbfe30,r11_whole_signoff.rst
r12,synth,-57.3,,,,,21096.9,77445,42d8d57,r12_wait_store.rst
r12,route,,,,2333,0,25008,,21cc967,r12_wait_store.rst
r13,signoff,37.5,0.0,7.5,1549,0,24817,94230,d09aba4,r13_clean_signoff.rst
r14,bench,,,,,,,,adc1300,r14_fill_steady_state.rst
r15,final,51.3,0.0,,0,0,,,3f21a9f,r15_clock_tree_and_congestion.rst
r16,signoff,56.5,0.0,5.8,0,0,17535.5,97288,3f21a9f,r16_closing_signoff.rst
r17,signoff,56.1,0.0,5.6,,,,,737049a,r17_closing_signoff.rst
r18,signoff,56.1,0.0,5.6,0,0,17535.6,97289,9bbef97,r18_closing_signoff.rst
r19,release,56.1,0.0,5.6,0,0,17535.6,97289,e40500b,r19_release.rst
r20,views,,,,,,,,bd05b43,r20_views.rst
r21,signoff,56.1,0.0,5.6,0,0,17535.6,97289,689495e,r21_release_record.rst
r22,release,56.1,0.0,5.6,0,0,17535.6,97289,689495e,r22_release.rst
r23,views,,,,,,,,6509265,r23_views.rst
r24,bench,,,,,,,,0ba7380,r24_replacement_bench.rst
r25,views,,,,,,,,cd1655b,r25_view_drivers.rst
r26,signoff,56.1,0.0,5.6,0,0,17535.6,97289,4242cdc,r26_head_record.rst
r27,checks,,,,,,,,68dca0d,r27_capture.rst
r28,faults,,,,,,,,0244831,r28_faults.rst
r29,signoff,56.1,0.0,5.6,0,0,17535.6,97289,7caeaf2,r29_whole_run_faults.rst
r30,views,,,,,,,,7caeaf2,r30_views_head.rst
r31,mutants,,,,,,,,133c3ae,r31_review_draws.rst
r32,signoff,56.1,0.0,5.6,0,0,17535.6,97289,b301d57,r32_head_views_margins.rst
r33,signoff,56.1,0.0,5.6,0,0,17535.6,97289,6e3e91d,r33_release_1_1.rst
r34,signoff,,,,0,0,,97127,d14c6be,r34_reset_copies.rst
r35,signoff,64.6,0.0,5.6,0,0,17479.5,96915,46a98c9,r35_clock_balance.rst
r36,signoff,64.6,0.0,5.6,0,0,17479.5,96915,f966e5d,r36_models_and_proofs.rst
