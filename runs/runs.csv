run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
first_synthesis,4a8fe02,hpt_slice,synthesis,2,0,,,,7325,30783,estimate of synthesis; SAMPLE_ENTRIES 40
placement_trials,4a8fe02,hpt_slice,3_place,5.4,0,-148,,,,35226,ideal clocks; utilization 64.4%
placement_trials,4a8fe02,hpt_top,3_place,34.5,0,-133,,,,49758,ideal clocks; utilization 78.8%
clock_and_route_trials,4a8fe02,hpt_slice,4_cts,-348,,-610,,,,,slice clock +150 ps; 6647 hold buffers
clock_and_route_trials,4a8fe02,hpt_slice,6_final,34.7,0,8.3,0,0,,,copy with pins moved off straps
clock_and_route_trials,4a8fe02,hpt_top,6_final,10.5,0,10.2,0,1,,,copy with strap pieces removed
integrated_flow,d809530,hpt_slice,6_final,38.5,0,10.89,0,0,,35715,clean build; sign-off setup +48.1 hold +6.4
integrated_flow,d809530,hpt_top,6_final,32.52,0,7.45,0,0,,50831,clean build; sign-off setup +27.2 hold +5.0
second_signoff,7a85e12,hpt_slice,signoff,51.9,,9.1,0,0,4989.4,,whole run SIGNOFF PASS; IR 0.21%; mutants 96.7%
second_signoff,7a85e12,hpt_top,signoff,30.0,,4.1,1,0,,51383,split runs; gatesim and IR fail; mutants 80%
eco1,407eda6,hpt_slice,eco_5_1,,,,0,,,,ECO patch on release 1.0's routed slice: 269 cones; 704 cells added; 500 removed; 0 moved
eco1,407eda6,hpt_slice,6_final,32.02,0,9.3,0,0,,35999,ECO after incremental routing; 1177 nets with changed pins
eco1,407eda6,hpt_slice,signoff,49.8,,9.1,0,0,5007.9,35999,whole run SIGNOFF PASS; IR 0.226%; 29.44 mW; mutants 96.7%; drain 30449 cycles
release_1_1_clean,d001c6a,hpt_slice,signoff,51.9,,9.1,0,0,4989.4,35795,make signoff on a clean clone; --release; SIGNOFF PASS 29; figures equal to f1d74a9
release_1_1_clean,d001c6a,hpt_top,signoff,30.5,,10.2,0,0,6162,51034,make signoff on a clean clone; --release; SIGNOFF PASS 30; record 20 of 20 equal
release_1_1_clean,d001c6a,hpt_slice-eco1,signoff,49.8,,9.1,0,0,5007.9,35999,make signoff on a clean clone; --release; SIGNOFF PASS 30; record 20 of 20 equal to 407eda6
release_1_1_clean,d001c6a,hpt_top-eco1,signoff,27.3,,10.2,0,0,6162,51034,make signoff on a clean clone; --release; SIGNOFF PASS 31; record 22 of 22 equal to 407eda6
power_recovery,b3981b1,hpt_slice-lp,6_final,45.29,0,9.41,0,0,,36332,flow of the gated slice; 47 gates and 258 copies; clock pin latency +12 to +14 ps slow view
power_recovery,b3981b1,hpt_slice-lp,signoff,53.2,,9.5,0,0,5088.9,36332,whole run --record; SIGNOFF OPEN 28, mutants control 65%; 22.75 mW; IR 0.343%
power_recovery,b3981b1,hpt_top-lp,signoff,40.5,,10.2,0,0,6162,51034,whole run --record; SIGNOFF OPEN 29, levels open through the slice; 238.1 mW; IR VSS 1.70%; mutants 86.7% / 80%
top_repairs,5467b7c,hpt_top,6_final,29.75,0,11.14,0,0,,51005,flow of the repaired top; only data clamps two cycles; scan_en and test_mode not timed for setup in the layout
top_repairs,736e248,hpt_top,signoff,33.4,,10.9,0,0,6161,,whole run --record FAIL crossings levels (slice report absent; power and IR read without it); crossings power levels ir run again on f6b0115 PASS; 290.5 mW
top_repairs,736e248,hpt_slice,signoff,51.9,,9.1,0,0,4989.4,,whole run --release SIGNOFF PASS 29; layout unchanged
top_repairs,27baf1f,hpt_slice-eco1,signoff,49.8,,9.1,0,0,5007.9,,whole run --release SIGNOFF PASS 30; record 20 of 20
top_repairs,f6b0115,hpt_top-eco1,signoff,30.2,,10.9,0,0,6161,,whole run --record; SIGNOFF FAIL 29 passed gatesim (bench start); gatesim alone on 6f2c53c 24 of 24; 291.6 mW; mutants 86.7% / 80%
top_repairs,f6b0115,hpt_slice-lp,signoff,53.2,,9.5,0,0,5088.9,,whole run --release SIGNOFF FAIL 29 passed mutants control 65% (listed); record 20 of 20
top_repairs,e80c931,hpt_top-eco1,signoff,30.2,,10.9,0,0,6161,,whole run --release on the bench of 6f2c53c; SIGNOFF PASS 31; record equal
every_level,588f4fb,hpt_top,signoff,33.4,,10.9,0,0,6161,,whole run --release SIGNOFF PASS 30; record 20 of 20; 290.48 mW
every_level,588f4fb,hpt_slice-eco1,signoff,49.8,,9.1,0,0,5007.9,,whole run --release SIGNOFF PASS 30 on a GDS merged again (time stamps only); record 20 of 20
every_level,588f4fb,hpt_top-eco1,signoff,30.2,,10.9,0,0,6161,,whole run --release SIGNOFF PASS 31 on a GDS merged again; record 22 of 22; 291.57 mW
every_level,588f4fb,hpt_slice-lp,signoff,53.2,,9.5,0,0,5088.9,,whole run --release SIGNOFF FAIL 29 passed mutants control 65% (listed); record 20 of 20
every_level,588f4fb,hpt_top-lp,signoff,43.4,,10.9,0,0,6161,,whole run --release SIGNOFF FAIL 29 passed levels (slice FAIL) and record (figures of the top before its repairs); 238.06 mW
