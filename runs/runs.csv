run,block,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,util %
stage-place-1,lpm_stage,placement,-78.4,-4753.8,6.1,0,-,2397.8,52.7
stage-place-2,lpm_stage,detailed placement failed (DPL-0036),-,-,-,-,-,-,-
stage-place-3,lpm_stage,placement,79.3,0.0,5.8,5491,-,2150.4,51.1
stage-place-4,lpm_stage,placement,101.6,0.0,5.2,5504,-,2186.5,51.3
stage-place-5,lpm_stage,placement,87.5,0.0,5.1,0,-,2212.3,51.5
stage-place-6,lpm_stage,placement,80.6,0.0,5.4,0,-,2185.7,52.8
fe-place-1,lpm_fe,detailed placement failed (DPL-0033),-,-,-,-,-,-,-
fe-place-2,lpm_fe,placement,128.5,0.0,5.4,0,-,3226.0,50.5
fe-place-3,lpm_fe,placement,100.1,0.0,5.2,0,-,3152.9,51.4
fe-place-4,lpm_fe,placement,-,-,-,-,-,3149.8,52.0
fe-place-5,lpm_fe,placement,98.4,0.0,5.1,0,-,3147.9,52.0
stage-place-7,lpm_stage,placement,32.2,0.0,4.3,0,-,2450.8,54.6
stage-place-8,lpm_stage,placement,36.0,0.0,4.0,0,-,2476.0,53.2
fe-place-6,lpm_fe,placement,75.9,0.0,-4.7,0,-,3584.7,55.7
fe-place-7,lpm_fe,placement,83.8,0.0,-6.4,0,-,3597.0,52.1
fe-cts-1,lpm_fe,clock tree repair failed (RSZ-0060),-29.2,-660.6,-78.5,-,-,-,-
fe-cts-2,lpm_fe,clock tree,-4.7,-4.7,11.7,-,-,4475.2,62.6
fe-grt-1,lpm_fe,global route stopped (no convergence),-,-,-,597,-,4475.2,62.6
fe-cts-3,lpm_fe,clock tree,1.7,0.0,13.3,-,-,4461.1,59.0
fe-grt-2,lpm_fe,global route,2.9,0.0,15.0,0,-,4516.1,59.5
fe-cts-4,lpm_fe,clock tree (gate balancing; rejected),-5.9,-5.9,13.3,-,-,-,-
top-place-2,lpm_top,placement (own paths; boundary paths await partition trees),174.3,0.0,-,0,-,563.2,-
stage-cts-1,lpm_stage,clock tree,-5.8,-5.8,14.4,-,-,8357.1,54.2
stage-grt-1,lpm_stage,global route stopped (GRT-0116),-,-,-,14370,-,8357.1,54.2
fe-route-1,lpm_fe,routed and filled (first pin plan),-7.3,-7.3,-0.3,0,0,7417.7,59.5
stage-cts-2,lpm_stage,clock tree (second pin plan),1.2,0.0,14.7,-,-,-,-
fe-cts-5,lpm_fe,clock tree (second pin plan),4.0,0.0,13.9,-,-,-,-
stage-grt-2,lpm_stage,global route (second pin plan),-49.3,-80.0,2.1,0,-,-,-
fe-grt-3,lpm_fe,global route (second pin plan),13.0,0.0,15.0,0,-,-,-
stage-route-1,lpm_stage,routed and filled,-33.6,-59.4,3.6,0,0,8860.1,57.5
stage-eco-1,lpm_stage,ECO round stopped (559 routing violations),7.8 (unextracted),-,15.0 (unextracted),-,559,-,-
fe-route-2,lpm_fe,routed and filled; SIGNOFF PASS,15.3,0.0,4.2,0,0,7594.3,60.9
top-route-1,lpm_top,routed and filled (t8),72.0,0.0,7.5,0,0,948.5,-
stage-route-2,lpm_stage,routed and filled (r2; stage IR 2.64% from the macro grid's halo),10.2,0.0,4.8,0,0,3131.5,-
closure-1,all,stage and front end SIGNOFF PASS; top SIGNOFF FAIL (port skew; one slew pin; LVS),+26.1 / +2.7 / top passes,0.0,+9.9 / +5.3 / top passes,0,0,-,-
top-clock-1,lpm_top,clock step and global route on t10's placement (t11x); stage drc and lvs on renamed vias (rtest),+10.6 (global route),0.0,+12.9 (global route),0,-,-,-
closure-2,all,one make signoff of a fresh clone; SIGNOFF PASS at every level and with --release,+26.1 / +2.7 / +46.5,0.0,+9.9 / +5.3 / +6.1,0,0,-,-
stage-eco-2,lpm_stage,ECO round on the signed-off r4 stage stopped (157 routing violations),+24.7 (unextracted repair view),0.0,+10.6,-,157,-,-
eco-1,lpm_fe / lpm_top,router probes x1 to x6 on 1.0's databases; ECO rounds fe r5 and top t12 routed,+16.7 (fe round's unextracted view),0.0,+5.3 / +6.1,0,0,-,-
record-1.1,all,sign-off with --record of stage r4 / fe r5 / top t12 in the working tree; SIGNOFF PASS at every level; own checks pass,+26.1 / +16.9 / +46.4,0.0,+9.9 / +5.3 / +6.1,0,0,-,-
e5,lpm_top / lpm_fe / lpm_stage,bench runs for two mutant kinds; design bench coverage mutants,-,-,-,-,-,-,-
rehearsal-1.1,all,make signoff's graph after the plain builds on record-1.1's databases; ECO rounds bit for bit; SIGNOFF PASS at every level with record compared; own checks pass,+26.1 / +16.9 / +46.4,0.0,+9.9 / +5.3 / +6.1,0,0,-,-
release-1.1,all,make signoff SIGNOFF_ARGS=--release of a fresh clone of 13f09c0 beside the locked limits; 1.0 hashes equal; ECO rounds as recorded; SIGNOFF PASS at every level with lock and record compared; own checks pass,+26.1 / +16.9 / +46.4,0.0,+9.9 / +5.3 / +6.1,0,0,-,-
release-1.1b,all,make signoff SIGNOFF_ARGS=--release of a fresh clone of 2ba1398 beside the locked limits; own part with xcheck and measure-final; same hashes and figures as release-1.1; exit 0,+26.1 / +16.9 / +46.4,0.0,+9.9 / +5.3 / +6.1,0,0,-,-
g125-place-1,all,placement at 800 ps (stage / front end / top),-4.2 / +31.1 / -1325.1 (top: flow-only scan_en paths; scan_out[0] -100.3),-6.6 / 0.0 / -472619.2,-7.9 / -5.8 / -10.3 (ideal clocks),0,-,-,53.4 / 52.3 / 86.3
g125-route-1,all,routed; ECO rounds fe g125e and top g125e; SIGNOFF PASS at every level with --record; own checks pass,+2.5 / +10.1 / +10.3,0.0,+3.2 / +3.7 / +0.9,0,0,-,-
release-1.2a,all,make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release of a fresh clone of 327c177 beside the locked limits; stopped: check-start-fe refused the front end g125 (database bytes differ from 5_1_grt on; DEF equal to the record),-,-,-,-,-,-,-
rehearsal-1.2,all,make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release continued in release-1.2a's clone with the mended start check; not a release run; SIGNOFF PASS 29 / 30 / 31 with record compared; own checks pass,+2.5 / +10.1 / +10.3,0.0,+3.2 / +3.7 / +0.9,0,0,-,-
g125-route-2,lpm_top,ECO round g125e again with five drivers sized for slew; SIGNOFF PASS with --record (30 checks); worst slew 295.2 ps; own checks pass with the flat slew check,+10.3,0.0,+0.9,0,0,-,-
reset-mend-1,lpm_top,RTL unit bench of the top's reset faults: release 1.1's RTL fails (78 errors); the mended RTL passes seeds 1 to 4 and Verilator,-,-,-,-,-,-,-
top-reset-1,all,partitions rebuilt with the recorded hashes and signed off again (PASS 29 / 30 / 29 / 30); tops t13 and g125t on the mended RTL and their rounds t14 and g125u; SIGNOFF PASS with --record (30 checks each); own checks g1125: flat hold -0.8 ps at FF func on scan_in[0] (E3 class),+47.5 / +17.8,0.0,+1.1 / +0.5,0,0,-,-
g125-handoff-1,lpm_top,hand-off views and notes of grade g125 made again on stage g125 / front end g125e / top g125u of top-reset-1: flat timing closed (worst setup +17.5 ps in stage 3; least hop setup +23.8 ps port_fe; worst hold +0.5 ps at FF in the top); bus / budget / pin-plan tables and IR maps; check-bus-table failed on a test case's file age and passes with its cases copied first,+17.5,0.0,+0.5,-,-,-,-
top-reset-2,lpm_top,round t14 made again on t13: delay cell on scan_in[0] (E3) and five stage-3 write-data drivers sized (E4); first build 322.8 ps at cfg_wdata[19] and flat slew failed; second SIGNOFF PASS with --record (30 checks) worst slew 300.5 ps; own checks exit 0 (least hop hold +3.2 ps),+47.5,0.0,+1.1,0,0,-,-
g1125-handoff-1,lpm_top,hand-off views and notes of grade g1125 made again on stage r4 / front end r5 / top t14 (top-reset-1 and top-reset-2): flat timing closed (worst setup +24.9 ps in the front end; least hop setup +114.3 ps top_s3; worst hold +3.2 ps at FF on s3_top); bus / budget / pin-plan tables and IR maps; check-handoff / check-bus-table / check-pin-plan pass,+24.9,0.0,+3.2,-,-,-,-
hreadyout-1,lpm_top,ahb_hreadyout high in fabric reset: RTL mend and unit / second benches; functional ECO rounds t15 on t14 and g125v on g125u (2 cells / 4 nets each); partitions signed off again (record compared); tops SIGNOFF PASS with --record (30 checks); own checks exit 0 at both grades,+47.5,0.0,+1.1,0,0,-,-
g1125-handoff-2,lpm_top,hand-off views and notes of grade g1125 made again on stage r4 / front end r5 / top t15: flat timing closed (least hop hold +3.2 ps s3_top; worst slew 306.2 ps); only the AHB rows changed; the top's views carry an arc hresetn to ahb_hreadyout,+24.9,0.0,+3.2,-,-,-,-
g125-handoff-2,lpm_top,hand-off views and notes of grade g125 made again on stage g125 / front end g125e / top g125v: flat timing closed (least hop setup +23.8 ps and hold +2.8 ps port_fe; worst slew 317.2 ps); AHB rows and moves of 0.1 to 0.4 ps elsewhere,+17.5,0.0,+0.5,-,-,-,-
