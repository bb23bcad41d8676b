run,stage,wns_ss_ps,tns_ss_ps,hold_ps,overflow,drc,cell_area_um2,utilization,commit
run-01-outline,scan_swap,-,-,-,-,-,5967.4,0.329,8fd53d5+
run-01-outline,scan_swap,-,-,-,-,-,5964.3,0.460,8fd53d5+
run-02-hold-cells,cts,40.2,0.0,5.1,-,-,-,-,8fd53d5+
run-02-hold-cells,cts,66.5,0.0,5.1,-,-,-,-,8fd53d5+
run-03-route-drc,detail_route,60.2,0.0,6.0,0,22,-,-,8fd53d5+
run-03-route-drc,detail_route,78.8,0.0,-5.6,0,0,-,-,8fd53d5+
run-04-sram-clock,cts,89.7,0.0,5.0,-,-,-,-,8fd53d5+
run-05-trial-netlist,detail_place,87.2,0.0,-5.1,-,-,5987.3,0.464,8fd53d5+
run-05-trial-netlist,global_route,67.0,0.0,6.3,0,-,-,-,8fd53d5+
run-05-trial-netlist,finish,92.4,0.0,6.6,0,0,6718.8,0.520,8fd53d5+
run-06-scan-regroup,detail_place,46.7,0.0,-5.4,-,-,5967.1,0.462,8fd53d5+
run-06-scan-regroup,cts,71.6,0.0,6.8,-,-,-,-,8fd53d5+
run-06-scan-regroup,global_route,46.3,0.0,6.0,0,-,-,-,8fd53d5+
run-06-scan-regroup,finish,76.3,0.0,4.4,0,0,6413.7,0.497,8fd53d5+
run-07-signoff-checks,detail_place,81.5,0.0,-1.0,-,-,5967.2,0.462,8fd53d5+
run-07-signoff-checks,finish,109.3,0.0,8.5,0,0,6462.2,0.501,8fd53d5+
run-08-decks,finish,109.3,0.0,8.5,0,0,6462.2,0.501,8fd53d5+
run-09-depth-16,detail_place,127.0,0.0,6.8,-,-,-,0.458,020caba
run-09-depth-16,global_route,90.6,0.0,8.1,0,-,-,-,020caba
run-09-depth-16,finish,99.7,0.0,8.0,0,0,9962.5,0.502,020caba
run-10-first-signoff,finish,43.5,0.0,5.9,0,0,9944.6,0.501,b135977+
run-11-signoff-pass,finish,99.7,0.0,8.0,0,0,9962.5,0.502,71db63c
run-12-signoff-tests,finish,99.7,0.0,8.0,0,0,9962.5,0.502,13358e4
run-13-delay-cells,finish,40.5,0.0,5.1,0,0,9798.1,0.494,dc32b58
run-14-closing,signoff,110.3,0.0,0.9,0,0,9798.1,0.494,42e5b24
run-15-release,signoff,110.3,0.0,0.9,0,0,9798.1,0.494,91ad49b
run-16-eco1,eco_patch_route,4.0,0.0,4.0,0,0,-,-,0f5d161
run-16-eco1,signoff,24.5,0.0,5.0,0,0,9887.3,0.498,0f5d161
run-17-release,signoff,24.5,0.0,5.0,0,0,9887.3,0.498,1ea6a8e
run-18-spares,spare_place,4.0,0.0,5.2,0,0,-,-,16a3f2a
run-18-spares,signoff,24.5,0.0,5.0,0,0,9966.8,0.502,16a3f2a
run-19-release,signoff,24.5,0.0,5.0,0,0,9966.8,0.502,67955d3
run-20-eco3,eco3_finish,3.9,0.0,5.2,-,0,-,-,6a3a48e
run-20-eco3,signoff,24.4,0.0,5.0,0,0,9966.8,0.502,6a3a48e
run-21-release,signoff,24.4,0.0,5.0,0,0,9966.8,0.502,dabc87f
run-22-g1200,trial_5_detail_place,-12.3,-24.8,-,-,-,-,-,a5f29d1
run-22-g1200,trial_7_global_route,1.1,0.0,-,0,-,-,-,a5f29d1
run-22-g1200,signoff,50.9,0.0,0.2,0,0,9950.9,0.502,a36614c
run-23-release,signoff,50.9,0.0,0.2,0,0,9950.9,0.502,bb9b6f1
run-24-release,signoff,50.9,0.0,0.2,0,0,9950.9,0.502,b2931ad
run-25-crossing,9_finish,-591.6,-591.6,5.1,-,-,-,-,3c6a9b8
run-25-crossing,9_finish,19.2,0.0,5.1,-,-,-,-,bcd6009
run-25-crossing,9_finish,18.3,0.0,12.0,-,-,10012.4,0.505,ac5f00c
run-25-crossing,signoff,73.1,0.0,9.4,0,0,10012.4,0.505,ac5f00c
