run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,cells,note
r01-synth-hb64,6b84666,synthesis,,,,,,10445,72477,HEADER_BYTES 64; 18892 flops
r01-synth-hb128,6b84666,synthesis,,,,,,9849,69846,HEADER_BYTES 128; 17238 flops; chosen
r01-synth-hb160,6b84666,synthesis,,,,,,9791,69858,HEADER_BYTES 160; 16954 flops
r01-synth-hb192,6b84666,synthesis,,,,,,9870,70792,HEADER_BYTES 192; 16940 flops
r02-place,90e2898,placement,-0.0211,-0.0946,-0.0091,,,11647,70676,scan; core 218.16 um; boundary prediction 53.1 ps
r03-place,2b9bd88,placement,-0.0216,-0.1041,-0.0091,,,11648,70775,scan; utilization 44.2%; loop 274.4 ps; prediction 221.6 ps; mask 3.7 ps
r04-place,6897cf1,placement,-0.0037,-0.0037,-0.0091,,,11998,70707,accept registered before ring count; loop 239.4 ps; prediction 168.0 ps; mask 1.6 ps
r05-cts,87f31f7,clock tree,-0.1299,-43.74,-0.0928,,,13491,70707,12207 hold buffers; skew about 300 ps between gated and free branches; IR estimate 4.32% VDD 4.51% VSS; global route stopped after 38 min in maze routing
r06-place,c1b299e,placement,-0.0181,-0.0291,-0.0091,,,,,staging output ring; byte enables -3.5 ps; gate enables 33.7 ps
r06-cts,c1b299e,clock tree,-0.2206,-1.418,-0.2246,,,,,first branch balancing undone by legalization (369 to 643 ps); 13977 hold buffers of which 9864 on SI
r06b-cts,c1b299e,clock tree,-0.1200,-4.762,-0.1485,,,,,gates split to 96 registers (168 copies); gate enables -94.3 ps; not kept
r06c-cts,c1b299e,clock tree,,,,,,,,balancing in legalized passes (47 delay buffers); 16649 hold buffers on 9638 endpoints
r05-groute,87f31f7,global route,,,,35511,,,,20 congestion iterations on the r05 placement; overflow at the staging macro channel
r07-place,1ba4309,placement,-0.1142,-0.4484,-0.0091,,,,,staging channel 20 um; routability-driven; byte enables 292.5 ps; staging_ready -114.2 ps
r08-place,1b3f911,placement,-0.0096,-0.0306,-0.0091,,,12032,,RTL freeze; core 218.70 um; utilization 43.8%; context loop 224.5 ps; prediction 177.9 ps; byte enables 217.6 ps
r08-cts,1b3f911,clock tree,-0.1237,-3.658,0.0040,,,13381,,86 gate delay buffers; 15997 scan inputs relinked; 10241 hold buffers; worst at pw_ready to a clock gate enable
r08-groute,1b3f911,global route,-0.4400,-511.8,-0.2608,15098,,13381,,five congestion iterations; overflow in x 110 to 150 um on M2 M4 M6
r08-route,1b3f911,detailed route,,,,,26106,,,four iterations; M6 shorts 4942; no antenna repair
r08-final,1b3f911,final and sign-off,-0.4990,-601,-0.2544,,26106,13177,,SIGNOFF FAIL (18 passed); hold at FF -0.2256 ns; gatesim power ir blocked by scan_out in func mode; die 49738 um2
r09x-region,5e9a264,placement,,,,,,,,staging output registers fenced east of the band; HPWL 1.04e9 against 0.79e9 at the same overflow; stopped
r09x-groute-r08,5e9a264,global route,,,,10823,,,,r08 placement without tree; M2 1823 M4 5827 M6 3075
r09x-split,6ee5463,clock tree,,,,,,,,r08 placement with gates copied per 32 registers (599 copies); register arrivals 483 to 528 ps (p10 to p90) against 458 to 540
r09x-eco,b359331,ECO test,-0.4990,,-0.2544,,,,,r08 routed database; extraction equals sign-off; setup repair to -0.3443; hold repair stopped at 18882 buffers (RSZ-0060)
r09a-place,6ee5463,placement,-0.0983,-34.71,-0.0091,,,,,load selects; pw_ready to 641 selects -98.3 ps of which 116.3 ps on the port net
r09b-place,bda3c59,placement,-0.0677,-7.050,0.0023,,,,,input ports buffered
r09x-band-quarter,bda3c59,global route,,,,8115,,,,r09b placement; M6 quarter per rail in the band; M2 1471 M4 4373 M6 2176
r09x-band-15,bda3c59,global route,,,,812,,,,same netlist; M6 15.4% per rail in the band; M2 89 M4 281 M6 434
r09-place,1717e9f,placement,-0.0471,-1.983,0.0019,,,,,band M6 15.4% and M7 at the band edge; utilization 43.7%; context loop 218.9 ps; prediction 200.8 ps; byte enables 227.8 ps; pw in -47.1 ps
r09-cts,1717e9f,clock tree,-0.2187,-363.7,0.0040,,,,,gates copied per 32 registers (599 ICGx4 copies); 5433 hold buffers; rotators -132.7 ps; this tree was routed
r09x-cts-nocopies,6dc8b3c,clock tree,-0.1200,-91.95,-0.0952,,,,,"without gate copies (40 delay buffers); 12067 hold buffers; not routed, its global route was overwritten"
r09-groute,1717e9f,global route,-0.4016,-423.6,-0.2261,860,,,,five congestion iterations; M2 155 M4 418 M6 262
r09-route,e7312d3,detailed route,,,,,9514,,,two iterations (44993 then 9514); 22 and 48 minutes at 12 threads; shorts M2 413 M3 410 M4 382 M6 180
r09-final,e7312d3,final and sign-off,-0.3705,,-0.0448,,9514,13395,,SIGNOFF FAIL (17 passed); gatesim rtl power pass on their merits; IR 15.1% VSS 7.3% VDD; 552 shorts; power 177.6 mW; die 49979 um2
r10-ir-split,220e908,IR estimate,,,,,,,,flow estimate equals sign-off on r09's final database (VSS 15.13% VDD 7.31%); point feeds: feed+M9/M8 11.80/4.06% band M6 2.60% rest 0.73/0.65%; 16 um pads: sign-off VSS 5.26% VDD 4.47%
r10a-tree,220e908,clock tree,,,,,,,,experiment on r09 placement: tree on port nets only; copies per 32; arrivals 363/377/398/435/515 ps; 14400 clock pins over 60 ps at SS
r10b-tree,220e908,clock tree,,,,,,,,experiment: copies per 20; arrivals 342/374/399/450/495 ps; 6988 pins over 60 ps at SS
r10c-tree,220e908,clock tree,,,,,,,,experiment stopped: a full timing update per delay buffer; first pass unfinished after an hour
r10d-tree,220e908,clock tree,,,,,,,,experiment: copies per 20 within 30 um; slow corner alone; arrivals 344/367/375/395/430 ps; 91 pins over 60 ps at TT
r10e-tree,bab75c9,clock tree,,,,,,,,experiment: leaf clusters of 16 within 30 um; 101 pins over 60 ps at TT (242 ps at leaf buffer inputs); dropped
r10-synth,c37e9f2,synthesis,,,,,,10125.5,72746,skid output stage with four select copies; 17456 flops
r10-place,c37e9f2,placement,-0.0399,-0.833,0.0025,,,,,M7 track groups; pw in +136.6 ps; pw out -18.2 ps; margins context 257.3 prediction 155.1 byte enables 271.6 ps
r10-tree,c37e9f2,clock tree,,,,,,,,arrivals 345.7/366.4/375.8/388.1/414.5 ps; 1261 gates none with a buffer below; 3276 delay buffers; 108 pins over 60 ps at TT; port spread seg 54.0 pw 48.2 hw 27.8 ahb 35.4 ps
r10-cts,c37e9f2,clock tree repair,-0.1328,-16.55,0.0036,,,,,3044 hold buffers; worst at the output registers' gate enables; seg in -34.8 ps
r10-groute,c37e9f2,global route,-0.1918,-73.06,-0.0489,47,,,,five congestion iterations; M2 13 M4 20 M6 14; wirelength 1241599 um; detailed routing not started (timing and overflow)
r10-ir-est,c37e9f2,IR estimate,,,,,,,,flow estimate on the tree database with the toggle-rate load (194 mW): VDD 5.26% VSS 5.77% at the west edge; same estimate on r09 tree database with pads: VDD 7.88% VSS 6.93%
r10-groute30,a0fe2d0,global route,-0.3145,-289.8,-0.0777,0,,,,experiment on the r10 tree database: thirty congestion iterations (seventeen used); wirelength 1274885 um; worst at the spare output register's gate enable
r11a-place,3d85b1b,placement,-0.0291,-0.1425,0.0023,,,,,output registers' gates open while empty; pw out -2.5 ps; seg in +12.3 ps; stopped after placement for the spare gate change
r11-place,2a3551b,placement,-0.0127,-0.0664,0.0023,,,,,both output register gates on registered conditions; pw out -0.9 ps; margins context 186.0 prediction 144.5 byte enables 254.8 ps
r11-tree,2a3551b,clock tree,,,,,,,,arrivals 354.6/369.6/379.6/404.4/471.8 ps; 112 pins over 60 ps at TT; port spread seg 45.2 pw 114.7 hw 27.5 ahb 37.9 ps; gates moved up the tree reloaded upper nets
r11-cts,2a3551b,clock tree repair,-0.0962,-17.43,0.0037,,,,,4330 hold buffers; gate enables -41.6 ps (plan entry); seg in -30.4; pw out -52.5 (pw port registers late); margins context 170.4 prediction 140.7 byte enables 213.3 ps
r11-groute,2a3551b,global route,-0.2626,-138.7,-0.0534,0,,,,thirty congestion iterations (seventeen used); M7 14.0% used; wirelength 1289015 um; detailed routing not started (tree-stage WNS outside 5% of the period)
r12b-tree,e6da81a,clock tree,,,,,,,,cts.tcl between e6da81a and ae01576 (uncommitted); r11 placement; port buffers; gates moved up only from 40 ps in the first pass; arrivals 346.5/358.9/371.7/407.1/445.0 ps; 138 pins over 60 ps at TT; port spread seg 38.6 pw 105.0 hw 36.2 ahb 37.9 ps (build/r12)
r12g-tree,ae01576,clock tree,,,,,,,,r11 placement; AHB leaf buffers; delay buffers given back beyond 15 ps; single-load buffer above the late east subtree bypassed; arrivals 346.5/356.2/368.9/388.0/431.4 ps; 89 pins over 60 ps at TT; port spread seg 39.2 pw 82.5 hw 30.2 ahb 23.7 ps (build/r12f)
r12-groute,ae01576,global route,-0.2959,-91.54,-0.0217,0,,,,r11 tree database (e6da81a); repair on global routing parasitics (setup -237.4 to -197.7 ps before the incremental route); worst at the output registers behind the push data multiplexers
r13-place,04fa3c1,placement,-0.0026,-0.1032,0.0023,,,,,push data selected by the stored flag; pw out -1.4 ps; seg in +65.2 ps; margins context 248.0 prediction 178.3 byte enables 209.4 ps
r13-tree,04fa3c1,clock tree,,,,,,,,tree of ae01576; arrivals 331.3/349.6/366.5/379.4/409.9 ps; 114 pins over 60 ps at TT; port spread seg 53.2 pw 69.4 hw 41.7 ahb 26.6 ps; 314 delay buffers made and 195 given back
r13-cts,04fa3c1,clock tree repair,-0.0947,-6.151,0.0049,,,,,4623 hold buffers; 351 endpoints over after repair (r11 816); worst at the write descriptor head (write_pop); gate enables -13.7; seg in -2.3; pw out -23.2; margins context 224.3 prediction 160.4 byte enables 145.3 ps; global route stopped for r14
r12-route,ae01576,detailed route,-0.2815,-98.37,-0.0174,0,0,,,r11 RTL and tree (e6da81a) from the r12 global route; 36394 violations after iteration 0 and none after iteration 8 in 88 minutes at 10 threads; 1107671 um of wire; 1087255 vias; figures from the extracted report at the start of the ECO stage
r12-eco,ae01576,ECO,-0.1508,,0.0100,,,,,"estimated after repair (69 buffers, 707 resized, 1752 hold buffers); the router then saw none of the existing wires (1668126 violations at 30% of its first iteration, 44 GB) and the run was stopped; not used"
r12-signoff,a769fce,sign-off,-0.2815,-89.43,-0.0174,,,13278,,working run on the final database made from the routed one (FINAL_SOURCE=6_route) in a worktree of e6da81a; SIGNOFF FAIL with 20 passed; routing DRC LVS IR pass (IR 1.51% VDD 1.02% VSS); open slack clocks (port skew 129.9 ps; TT clock slew 264.4 ps) electrical (123 slew pins; 16 scan_out ports); power 180.2 mW
r14-place,82074a6,placement,-0.0081,-0.0146,0.0025,,,,,held count registered
r14-cts,82074a6,clock tree repair,-0.0815,-1.937,0.0040,,,,,3695 hold buffers; 193 endpoints over after repair; worst u_ingress.count_lanes_q; gate enables +9.2; seg in -19.0; pw out -30.4; margins context 236.6 prediction 168.5 byte enables 217.6 ps
r14-groute,82074a6,global route,-0.3031,-106.4,-0.0854,0,,,,repair on routed parasitics ended at -244.0 ps (1643 endpoints) before the incremental route; worst pw_data[496] from out_select_q[3] clocked 166 ps after the mean and two long east-side wires (164.8 and 171.1 ps); gate enables -85.5; pw in -16.4; seg in -29.0
r14-tree,82074a6,clock tree,,,,,,,,arrivals 343.4/359.1/368.6/378.8/415.6 ps; 144 pins over 60 ps at TT (worst 142.1 ps); port spread seg 45.2 pw 64.5 hw 37.0 ahb 37.7 ps (make tree-report figures in build/r14)
s12-synth,82074a6,synthesis,,,,,,15109.7,110121,storage revision by make storage-synth with the regenerated patch; 24183 flops; base at the same commit 72611 cells 10119.5 um2
r15-place,5500149,placement,-0.0833,-1.840,0.0024,,,,,select copies by lane group and 22.5 um output strip; pw_data[3] -83.3 ps with its multiplexer at (92.5 113.9) um west of the staging macros; a tenth of the output registers west of the macros; stopped at the tree stage
r16-place,0f09460,placement,-0.0404,-0.697,0.0006,,,,,output cones held beside the pw_ pins in global placement (3212 cells); pw out +23.1; seg in -4.8; worst write_head[67]; recorded clean-clone run gave the same figures
t2-tree,0f09460,clock tree,,,,,,,,experiment on r14's placement: wire buffers every 50 um and gate clusters of twelve within 20 um; 25 pins over 60 ps at TT (r14 tree 144); arrivals at TT 246.0/255.2/263.8/271.1/311.5 ps
t5-tree,0f09460,clock tree,,,,,,,,experiment on r14's placement: t2 and repeaters on nets with loads over 60 um away after the balancing; 1 pin over 60 ps at TT (60.1 ps); port spread seg 92.3 pw 94.9 hw 83.8 ahb 45.9 ps
r16-tree,0f09460,clock tree,,,,,,,,recorded run's tree stage; 4 pins over 60 ps at TT (worst 109.5 ps on a repeater net); arrivals at TT 241.8/256.0/266.7/276.2/328.0 ps; port spread seg 39.9 pw 90.9 hw 47.1 ahb 7.2 ps; output selects 80 ps late on two east leaves
t7-tree,3229e39,clock tree,,,,,,,,experiment on r16's placement: late free registers moved to on-time nets or shared leaves (85 moved); max arrival at TT 292.7 ps; pw port spread 74.1 ps
r16-cts,0f09460,clock tree repair,-0.1547,-9.654,0.0047,,,,,clean-clone run r18; 3877 hold buffers; worst write_head[46]; gate enables -23.3; pw out +3.9; seg in -0.3; margins context 177.0 prediction 161.5 byte enables 69.4
r16-groute,0f09460,global route,,,,3,,,,clean-clone run r18; overflow 3 after thirty iterations (M4 2 and M6 1) in the band below the staging macros; stopped during the repair since the route stage refuses any overflow; no sign-off
r17-cts,3229e39,clock tree repair,-0.0814,-3.519,0.0047,,,,,t7 tree on r16's placement; pw out +65.9; gate enables -8.4
r17-groute,3229e39,global route,,,,58,,,,t7 tree; overflow 58 after thirty iterations (M4 31 M6 14 M2 10); stopped
s16-synth,d7dc5bb,synthesis,-0.4281,,,,,15470.5,110702,storage revision by make storage-synth and netlist timing with ideal clocks; PDU head-side parse one header ahead of the walk; 25276 flops; earlier patch -3.05 ns
s16-place,9bc57b2,placement,,,,,,,,storage revision in the base floorplan of 0f09460: global placement stops with GPL-0301 utilization 103.0% (20865 um2 padded movable against 20255 um2 free)
r16b-groute,0f09460+5409f3e,global route,-0.1328,,,0,,,,from the recorded run's tree database with M4-M7 derated 0.10; overflow 0 after 13 iterations; setup repair ended at -132.8 ps; hold repair with 20 ps margin found 14470 endpoints and printed no progress for 40 min; stopped
r16c-groute,0f09460+5409f3e+c23959f,global route,-0.2080,-13.229,0.0100,0,,,,as r16b with 10 ps hold margin: 932 endpoints and 915 hold buffers; pw out +7.9; seg in -3.9; gate enables -8.6; worst write descriptor head
r16c-route,0f09460+5409f3e+c23959f,detailed route,,,,,0,,,six iterations 33281/4780/3580/109/1/0 in 74 min at 10 threads; peak 35.4 GB
r16c-final,447842c,final report,-0.2197,-21.391,-0.0041,,,,,extraction read back at both corners (the stage's own report had no parasitics: +1.5 ps); pw out -7.4; seg in -10.6; gate enables -22.0; context loop 99.0; prediction 147.0; byte enables 22.7
r16c-signoff,0f09460+5409f3e+c23959f,sign-off,-0.2197,-21.53,-0.0040,,0,,,working run; setup 552 of 38670 endpoints; pw_address[62] -4.0 ps; hold 2 endpoints at FF; slew 399 pins at SS; IR VDD 1.18% VSS 0.94%; routing DRC LVS gatesim power pass
p1-place,6ae88c5,placement,-0.0043,-0.0172,0.0024,,,10127.6,72679,write tracker's beats-left and descriptor-count zero/one tests registered; from r16 -40.4 ps and -0.70 ns; 17467 flops
x1-cts,3229e39,clock tree repair,-0.0814,-3.519,0.0047,,,,,t7 tree rebuilt on r16's placement (the same figures as r17-cts); TT max 292.7 ps; 4 clock pins over 60 ps at TT on placement parasitics; port spread seg 39.9 pw 74.1 hw 47.1 ahb 7.2 ps at SS
x1-groute,3229e39+skip_buffer_removal,global route,-0.0622,-0.524,0.0093,0,,,,x1 tree with M4-M7 at 0.10; overflow 0 after 10 iterations; setup repair without buffer removal and one more slew repair after hold (the scan enable pass of 40174ef not included); worst u_ingress.count_lanes_q[4] (33 endpoints); 945 hold buffers; 21 slew pins over 0.32 ns at SS (worst 0.348); stage ended on a script error after its database was written (its script was edited while it ran)
u18-units,e85038b,synthesis,,,,,,,,make unit-sizes (hierarchy kept): base 72755 cells 17468 flops; storage 110202 cells 25309 flops; +15048 pdu_tracker +8858 header_splitter +8542 compaction_stage +3844 cut_table
ssize17-probes,e85038b+edited storage copies,synthesis,,,,,,14466.2,103579,size probes of the storage revision (one header parser; two PDU lines; no K2 register) by flow/synth.tcl on edited copies; no bench or timing; edits not committed
r18-place,e85038b,placement,-0.0042,-0.0056,0.0024,,,10127.6,72679,make signoff RECORD=1 in a clean clone of 40174ef; fast-forwarded to d7319bf and e85038b during placement; seg in +56.8; pw out +26.5; context loop +234.2; prediction +148.8; byte enables +205.0
x2-tree,e85038b+split repeater chains,clock tree,,,,,,,,on r16's placement: gate copies of at most 16 (1418 copies) and far loads of one side split into chains within 60 um; 0 clock pins over 60 ps at TT (worst 57.7); median arrival at TT 278.1 ps (t7 266.7); port spread seg 68.2 pw 64.2 hw 50.4 ps at SS; not kept
x3-tree,e85038b+split repeater chains+gate copies of 20,clock tree,,,,,,,,as x2 with copies of at most 20: 6 clock pins over 60 ps at TT (worst 64.1); median 277.2 ps; spread seg 67.4 pw 66.3 hw 58.8 ps; the split chains delay the registers behind them and widen the port spread
r18-cts,e85038b,clock tree repair,-0.0309,-0.227,0.0043,,,,,clean-clone run r18; gate copies of at most 16 (1446 copies); 4154 hold buffers; seg in -14.3; gate enables +4.3; tree at TT 17 clock pins over 60 ps (worst 91.9) on placement parasitics; port spread seg 39.1 pw 70.8 hw 59.9 ahb 4.2 ps at SS
r18-groute,e85038b,global route,-0.0474,-0.262,0.0072,0,,,,clean-clone run r18; overflow 0 after 9 iterations; setup repair without buffer removal; worst u_ingress.count_lanes_q[4] (17 XOR gates); 1502 hold buffers; seg in -20.6; the two slew passes after hold found no violation
p2-place,8de7b2e,placement,0.0003,0,0.0024,,,10153.9,72918,lane count over two cycles; setup met at placement; seg in +63.2; pw out +5.9; 17507 flops
r18-route,e85038b,detailed route,,,,,0,,,clean-clone run r18; seven iterations 32819/4997/3445/83/18/7/0 in 95 min at 8 threads; peak 34.5 GB
r18-final,e85038b,final report,-0.0528,-2.498,-0.0110,,,,,clean-clone run r18; extraction read back at both corners; seg in -10.0; pw out +27.9; pw in +43.5; gate enables -10.2; context loop +172.9; prediction +134.8; byte enables +130.1
r18-signoff,e85038b,sign-off,-0.0528,-2.537,-0.0052,,0,13096.7,72704,make signoff RECORD=1 (clone pulled during placement); SIGNOFF OPEN 25 passed; open slack (228 of 38940 endpoints; hold 1 endpoint at FF) clocks (port skew 51.2 ps on 3 registers; 13 clock pins over 60 ps at TT) electrical (5 slew pins at SS); IR VDD 1.185% VSS 0.79%; routing DRC LVS gatesim power pass; power 176.6 mW
p2-cts,8de7b2e,clock tree repair,-0.0232,-1.108,0.0048,,,,,working run in a clone; 3966 hold buffers; seg in -5.4
p2-groute,8de7b2e,global route,-0.0199,-0.153,0.0086,0,,,,working run; overflow 0; worst seg_valid to desc_sequence[27] (seg in -19.9); gate enables +0.7; 1562 hold buffers; byte enables +195.4; context loop +196.0; prediction +130.9
eco18,cf4491c,ECO,,,,,,,,working ECO stage on r18's routed database at 6 threads: extracted -52.8 ps as the final report; repair_design 36 buffers on 31 nets; setup repair to +0.082 ps on mixed parasitics (EST-0027); 464 hold buffers; 1156 nets to route again; the router's first iteration held 42.8 GB after 25 min and was stopped
r19-place,cf4491c,placement,0.0003,0,0.0024,,,10153.9,72918,make signoff RECORD=1 in an untouched clean clone of cf4491c (8 threads); the same figures as p2 at 6 threads
r19-cts,cf4491c,clock tree repair,-0.0232,-1.108,0.0048,,,,,untouched clean clone; 3966 hold buffers; the same figures as p2
r19-groute,cf4491c,global route,-0.0199,-0.153,0.0086,0,,,,untouched clean clone; the same figures as p2; worst seg_valid to desc_sequence[27]
p3-place,5b72d97,placement,0.0057,0,0.0024,,,10163.7,72930,descriptor registered in every ready cycle with a held copy; seg in +90.7 (p2 +63.2); 17521 flops
p3-cts,5b72d97,clock tree repair,-0.0204,-0.048,0.0045,,,,,working run in a clone; 4018 hold buffers; seg in -8.6 now from seg_byte_valid through the start-lane encoder into u_ingress.arriving_q (p2: -23.2 ps and -1.108 ns)
r19-route,cf4491c,detailed route,,,,,0,,,untouched clean clone; six iterations 33743/5282/3976/122/1/0 in 85 min at 8 threads; peak 34.3 GB
r19-final,cf4491c,final report,-0.0467,-1.856,-0.0148,,,,,untouched clean clone; extraction read back at both corners; seg in -28.9 (seg_valid to desc_sequence[23]; registered in 5b72d97); rotators -3.9; gate enables -9.2; context loop +148.7; prediction +144.7; byte enables +186.4
r19-signoff,cf4491c,sign-off,-0.0467,-2.494,-0.0075,,0,13159.4,72918,recorded run: make signoff RECORD=1 in an untouched clean clone; SIGNOFF OPEN 25 passed; open slack (236 of 39066 endpoints; worst send_slot_q[0] to hw_data[34]; hold 2 endpoints at FF from scan_in[12]) clocks (port skew passes at 36.9 ps; 21 clock pins over 60 ps at TT, worst 121.1 ps at core_read_data[1]) electrical (98 slew pins at SS, 40 at TT and FF, worst the scan enable pins of the plan entry gate copies 0.371 ns); IR VDD 1.202% VSS 0.852%; routing DRC LVS gatesim power pass; power 177.1 mW
e1-groute,5b72d97,global route,-0.0071,-0.034,0.0097,0,,,,working run on p3's placement with b6e8a51's global-route settings (slew margin 35; scan_in hold 40 ps more); 158 slew violations found and 250 buffers added in the first repair; 1584 hold buffers; seg in -5.1 (seg_byte_valid to arriving_q); gate enables +12.3; context loop +146.9; prediction +216.1; byte enables +247.5 (tree from a late-register variant not kept)
e1-tree,5b72d97,clock tree,,,,,,,,working tree on p3's placement; late registers only onto register leaves (six a net) and stranded runs of eight on BUFx4 leaves chosen by estimate: TT slew 57.6 ps with 0 pins over 60 but port-register spread seg 72.4 pw 129.1 hw 103.6 ps (runs landed up to 110 ps early); not kept
e2-tree,5b72d97,clock tree,,,,,,,,working tree on p3's placement; as e1 with the leaf feed chosen by measuring four to eight candidates: runs within 16 ps of the mean but seven late leaf inputs on one mid-level buffer at 68.9 to 70.2 ps TT slew; pw spread 92.8 ps; not kept
p3-tree,5b72d97,clock tree,,,,,,,,tree report of p3's tree database (old late-register step): TT slew 57.6 ps with 0 pins over 60; port-register spread seg 72.4 pw 76.6 hw 93.6 ps at SS; no register on an SRAM clock net; the tree that b6e8a51 reproduces on this placement
e3-tree,5b72d97,clock tree,,,,,,,,working tree on p3's placement; gates balanced once more by delay buffers after the repeaters and late-register moves: 528 delay buffers given back (free mean 348.4 to 323.9 ps) but the header output gate copy 8 stayed 84 ps late (its feed gained a repeater) and hw spread stayed 93.6 ps; 55 registers lost their clock where a removed delay buffer also fed moved registers; not kept
eco20-repair,cf4491c,ECO repair,0.0001,,0.0100,,,,,flow/eco.tcl on r19's routed database with its extraction (4 threads): setup -46.7 ps to +0.141 ps by 29 resizes, 2 clones and 5 pin swaps; 389 hold buffers (hold -14.8 to +10.0 ps at FF); 34 buffers for 26 slew nets; 912 nets to route again; 5 minutes
eco20-route,cf4491c,ECO route,,,,,,,,flow/eco_route.tcl in a process of its own (4 threads): 0 violations at 20% of the first iteration but 38.6 GB at 25% after 25 minutes; stopped to keep memory for r20's router; the ECO router's first iteration grows past the whole-block route's 34 GB peak even without the timing graph
e4-tree,5b72d97,clock tree,,,,,,,,working tree on p3's placement; the 238 gates of port registers balanced once more after the repeaters and late-register moves with the upward move of the first pass (109 changes): TT slew 81.0 ps with 59 pins over 60 and port-register spread seg 88.2 pw 86.2 hw 112.0 ps at SS, all worse than p3-tree; the moved gates loaded the upper tree nets as in r11; not kept
s20-synth,6e982e4,synthesis,,,,,,14809.1,105019,storage revision after the size changes (one shared header parser, a two-entry line queue per beat half, admission to eight completion entries, trimmed segment queue and PDU entries): make storage-synth; 24632 flops; was 111097 cells and 15518.3 um2 at the start of the changes; by unit PDU tracker +12952, header splitter +5414, compaction stage +8505, cut table +3862 cells (make unit-sizes); synthesized netlist at SS with ideal clocks and no wires -483.6 ps (was -456.0)
s21-bench,6e982e4,storage bench,,,,,,,,signoff run signoff/witten_rpa_storage.toml --only lock,design,bench: lock and design pass (12 runs); bench 14 of 16 items: pdu_workload 539.1 Gb/s and latency 16; pdu_records with the record-hold sweep passes; listed misses pdu_s1_hold (latency 19 over 18, design review P1) and pdu_dense_rate (445.6 Gb/s, design review P2); mutants and coverage passed on the patch before the three review cases were added (29 of 30 mutants, lines 99.56%)
s20-place,6e982e4,storage placement,-0.6286,-807.353,0.0024,,,,,first placement of the storage revision in the base floorplan (global placement 98.3% of the free area with one-site padding); starting utilization 64.0% by the plan's definition against 48% (own floorplan check fails on it); gate enables -603.2 (flow context update gates); context loop -20.4; byte enables +107.4; seg in +16.9; pw out +17.6
s20-compare,6e982e4,storage compare,,,,,,,,scripts/compare_placed.py on r20's base placement and s20-place: 21 comparisons agree (die and core area, rows, tracks, pins and their order, macros, supply, M7 groups with no M7 shape in either)
r20-place,b6e8a51,placement,0.0057,0,0.0024,,,10163.7,72930,make signoff RECORD=1 THREADS=8 in an untouched clean clone of b6e8a51; the same figures as p3; 17521 flops
r20-cts,b6e8a51,clock tree repair,-0.0204,-0.048,0.0045,,,,,untouched clean clone; the same figures as p3 (no register had moved onto an SRAM clock net on this placement); seg in -8.6
r20-groute,b6e8a51,global route,-0.0120,-0.056,0.0094,0,,,,untouched clean clone; slew repair 35% under the limit: 155 slew violations and 242 buffers in the first repair; 825 hold buffers; seg in -6.2; pw in +3.6; gate enables +3.1; context loop +143.2; prediction +216.7; byte enables +251.0
r20-route,b6e8a51,detailed route,,,,,0,,,untouched clean clone; seven iterations 34173/5335/4012/102/2/2/0 in 67 min at 8 threads; peak 34.7 GB
r20-final,b6e8a51,final report,-0.0644,-2.928,0.0035,,,,,untouched clean clone; no slew pin over the limit at SS; worst stored_q to g_out_slot entries (69 endpoints) and current_zero_q to pair_data_q (81), the staging buffer's wide selects through placement buffer chains; seg in -30.1; gate enables -15.1; context loop +85.6; prediction +224.1; byte enables +216.3
r20-signoff,b6e8a51,sign-off,-0.0644,-2.924,0.0035,,0,13192.6,72930,recorded run: make signoff RECORD=1 THREADS=8 in an untouched clean clone; SIGNOFF FAIL 25 passed; electrical passes every item (worst slew 0.307 ns) but fails on its stale pending row; open slack (setup only: 186 of 39067 endpoints, stored_q and current_zero_q selects) and clocks (port skew 56.5 ps, beat_valid early; TT slew 48.1 ps passes); hold passes at every corner; IR 1.109% VDD 0.839% VSS; own checks pass except port_skew (seg 79.7 pw 76.8 hw 93.6 ahb 5.6); storage part not placed (old patch, GPL-0301 at 103.3%), SIGNOFF FAIL 6 passed
eco20b-repair,b6e8a51,ECO repair,0.0030,,0.0100,,,,,flow/eco.tcl (setup margin 10 ps, every signal wire destroyed afterwards) on r20's routed database with its extraction: setup -64.4 to +2.95 ps by 46 resizes and 15 pin swaps; 325 hold buffers; 790 nets changed; 3.5 minutes at 4 threads
e5-tree,d6553a2,clock tree,,,,,,,,working tree on p3's placement; free leaves more than half a buffer ahead of the gated registers' mean get BUFx2 delay buffers ahead of their leaf buffer (787 in one pass): free registers' median 324.5 to 383.2 ps against the gated 381.0; TT slew 57.6 ps with 0 pins over 60; port-register spread seg 25.2 (was 72.4) pw 76.5 hw 49.4 (was 93.6) ps at SS; not kept yet (global route below)
e5-cts,d6553a2,clock tree repair,-0.0123,-0.020,0.0045,,,,,working run of e5's tree: 3220 hold buffers (p3: 4018); seg in -12.3
e5-groute,d6553a2,global route,-0.0294,-0.089,0.0070,0,,,,working run of e5's tree with b6e8a51's global-route settings: worst seg_byte_valid to u_ingress.arriving_q[4] (-29.4; r20 -6.2); 1242 hold buffers; context loop +167.3; byte enables +236.1; worse than r20 at global route (-12.0 ps, -55.6 ps), so not kept before a routed comparison
eco20b-route,8b49c4c,ECO route,-0.0100,-0.026,0.0089,,0,,,flow/eco_route.tcl on eco20b's repaired database (every signal wire destroyed; 4 threads): 34118/5208/4008/126 violations then 1 to 5 for 23 iterations and 0 after the 28th, 117 min, peak 33.3 GB; flow's extracted report: setup -10.0 ps TNS -25.9 ps (r20 final -64.4 ps, -2.93 ns), hold +8.9 ps; seg in +1.1; context loop +81.3; the repair's +2.95 ps lost 13 ps to the new routes; not signed off
e6-tree,afdc67e,clock tree,,,,,,,,working tree on p3's placement: e5 plus port registers more than 30 ps ahead of the port registers' mean (placement estimate) hung behind BUFx2 delay buffers of their own (12 registers of the pw_ output stage on 7 nets; 11 buffers): largest deviation from the port registers' mean at SS 54.1 (e5) to 33.3 ps (limit 47.05); spread seg 25.2 pw 41.9 (e5 76.5) hw 49.4 ps; not judged at global route before r21
e6-cts,afdc67e,clock tree repair,-0.0123,-0.020,0.0045,,,,,working run of e6's tree: same figures as e5's tree repair
e6-groute,afdc67e,global route,-0.0299,-0.087,0.0072,0,,,,working run of e6's tree: worst seg_byte_valid[58] to u_ingress.arriving_q[4] (-29.9; e5 -29.4; r20 -6.2) because the input budgets count from the registers' mean arrival, which the delayed free leaves raised; 1211 hold buffers; context loop +160.1; byte enables +246.4; prediction +206.4; taken into r21 with the ECO stage in the final path to repair the inputs
s22-synth,8b12de9,synthesis,,,,,,14892.5,105553,storage revision with the fixes of design review P1 (lateness decided as the last beat is taken) and P2 (header-stream line read ahead of PDU line writes in the cycle after a send): +534 cells and 2 flops over s20-synth; netlist timing with ideal clocks -436.9 ps (s20 -483.6)
s22-bench,8b12de9,bench,,,,,,,,storage sign-off lock/design/bench with the fixed patch: 12 storage runs and 11 base runs pass; pdu_s1_hold at most 13 cycles; pdu_dense_rate 538.7 Gb/s (was 445.6); pdu_workload 539.1 Gb/s; largest latency 18 (pdu_latency); bench verdict FAIL only on the stale pending row, since removed
s22-mut,8b12de9,mutants and coverage,,,,,,,,storage coverage (lines 99.57%; branches 98.96%) and mutants (29 of 30; survivors 24 and 90 as before) pass with the fixed patch
loop-group,8b12de9,global route (report),,,,,,,,flow/report.tcl groups read again on e6's global-route database with placement parasitics: the context loop group from and to every flow context register had taken the bank select (read_select_q to read_data_q: +156.8 ps) because the result register's flops are named after the nets that they drive (context_read_data; lookup_expected; lookup_offset; lookup_in_order); ending the group there gives the update loop itself at +21.1 ps (late_ahb_write_q through the select; the sequence compare and the 32-bit adder to context_read_data[30]); the prediction group now also ends in the prediction_* registers (+219.7 ps)
e7-tree,e72cb1e,clock tree,,,,,,,,working tree on p3's placement: e6 with the port-register step from 12 ps of lead (one BUFx2 per 22 ps; 367 registers on 45 nets; 52 buffers): largest deviation from the port mean 33.3 to 29.5 ps; spread seg 30.4 pw 36.5 hw 46.7 ps (e6 25.2/41.9/49.4): the plan's 30 ps is held by the late registers (hw p95 435.2; pw p95 422.9 ps at SS on gated output branches behind the long-net repeaters); not kept
r21-groute,8b12de9,global route,-0.0299,-0.087,0.0072,0,,,,recorded run r21 (make signoff RECORD=1 THREADS=8 in an untouched clean clone): placement +5.7 ps; tree as e6-tree; tree repair -12.3 ps TNS -20.3 ps hold +4.5 ps; 1211 hold buffers at global route
r21-route,8b12de9,detailed route,-0.0663,-3.05,0.0016,,0,,,recorded run r21: 0 violations at detailed route (65 min); ECO input extracted -66.3 ps TNS -3.05 ns hold +1.6 ps; worst seg_byte_valid[58] to u_ingress.arriving_q[5]; rotators -26.1; gate enables -4.7; pw in +7.8; stopped in the ECO repair when the machine was replaced, databases lost; no sign-off
abc-c-synth,b6e4656,synthesis,,,,,,10178.8,73557,flow/abc_delay.script (&if -g -K 6 and a second &dch -f ahead of &nf): ABC delay 801 to 657 ps; netlist with ideal clocks: update loop +28.3 to +232.4 ps; register file counters -2.3 to +170.2 ps; worst setup -2.3 to 0 ps; +627 cells; storage netlist -436.9 to -360.8 ps with its loop -178.4 to -253.9 ps
s24-bench,68f2db7,bench,,,,,,,,storage revision after three fixes traced from vector seeds 4 5 and 7 (PDU tracker hands a header to the input side in the cycle its scout drops one; bench counts 13 + k1 from the cycle beat k1 is taken; vector generator allows a short first write that ends with the segment its last pass): seed 1 lock design and bench pass; seeds 2 to 9 pass every storage run except seed 5 pdu_latency (19 over 18 at three header starts in one beat where section 11.9 allows 20); seed 4 pdu_workload hold count 5 to 0 and 538.3 to 539.1 Gb/s; runs outside the bench for seeds 2 to 9; 11 base runs on the storage RTL pass
chk25,68f2db7,storage function,,,,,,,,signoff run of witten_rpa_storage.toml --only lock,design,bench,coverage,mutants in a clean clone: 5 passed; bench 16 of 16 items (12 storage runs); 539.1 Gb/s and latency 16 in its figures; coverage lines 99.3% branches 98.7%; mutants 96.7% all and 95.0% control with survivors 24 and 90
ci23,d242315,CI,,,,,,,,.ci/run in a clean clone with an empty HOME at THREADS=4 beside the recorded run r23: 14 of 14 steps passed in 72 min; storage placement 98.9% of the free area (GPL-0019) and -604.0 ps (placement report) with its context loop -195.0 ps; storage early sign-off and the placed comparison pass
ci24,3bbce35,CI,,,,,,,,.ci/run in a clean clone with an empty HOME at THREADS=2 and STORAGE_THREADS=3 (niced) beside the recorded run r23: 14 of 14 steps passed in 82 min; storage placement with the seed fixes 98.6% of the free area and -704.2 ps (the PDU parser's gate enable; context loop -273.0 ps)
r23-place,d242315,placement,0.0051,0.0,0.0024,,,,73557,recorded run r23 (make signoff RECORD=1 THREADS=8 in an untouched clean clone): balanced logic mapping; context loop +77.1; bank select +212.3; prediction +341.7; byte enables +208.4; seg in +103.6
r23-tree,d242315,clock tree,,,,,,,,recorded run r23 tree (report read on a copy of its database): core_clk registers at SS min 328.2 p10 346.0 median 358.5 p90 371.6 max 393.8 ps; SRAM clock pins 352.2 to 400.1; TT worst clock-pin slew 61.2 ps on 3 of 21768 pins (placement estimate); port spread seg 37.2 pw 54.4 hw 69.8 ahb 6.4 ps at SS; early-leaf step 7 delay buffers; port-register step none
r23-cts,d242315,clock tree repair,-0.0016,-0.0018,0.0049,,,,,recorded run r23: 3922 hold buffers; context loop +63.0; seg in +34.1; rotators +5.6; gate enables +1.0
r23-groute,d242315,global route,-0.0309,-0.736,0.0082,0,,,,recorded run r23: 1308 hold buffers; context loop +29.8; seg in +8.2; rotators +1.6; gate enables -13.9; M2 42.9% M3 49.3% M4 38.1% of resources
r23-route,d242315,detailed route,-0.0677,-5.55,-0.0013,,0,,,recorded run r23: 33761/5605/4052 violations in the first three iterations and 0 after the stubborn-tile passes; 2 h 9 min at 8 threads; peak 34.5 GB; extracted (ECO input): 822 setup endpoints; rotators -31.3; gate enables -28.7; seg in -1.0; context loop +33.1; bank select +126.6; prediction +285.1; byte enables +114.6
r23-eco-repair,d242315,ECO repair,0.0217,,0.0100,,,,,recorded run r23: flow/eco.tcl with 25 ps of setup margin on the routed extraction: -67.7 to +21.7 ps (129 buffers, 17 pin swaps, 3 clones); 333 hold buffers; 928 nets changed
r23-eco-route,d242315,ECO route,,,,,,,,recorded run r23: flow/eco_route.tcl on the repaired database (every signal wire destroyed; 8 threads): 33615/5480/4081/156 violations and then 4 to 12 in each of 29 repair passes without converging; stopped after 3 h 32 min; no final stage views or sign-off
eco26a-route,bfa9da9,ECO route,,,,,58,,,first form of flow/eco_route.py on r23's repaired database (928 nets changed; 8 threads): 87430 wires held as special metal and 930 nets routed; pin access 10 min; 1929/287/177/67/58/58 violations; 27.6 GB peak; stopped after 58 min; an earlier try stopped on the held nets' guides (DRT-0218) and the stage's check failed on 930 unrouted nets
eco26b-route,bfa9da9,ECO route,,,,,,,,as eco26a with the wires over every pin of the routed nets freed (6446 wires; 7376 nets routed): 18413 violations after a 26 min first pass; stopped during the second
eco26-repair,bfa9da9,ECO repair,0.0217,,0.0100,,,,,flow/eco.tcl with the port-register step on r23's routed database (4 threads): 253 groups around a mean of 374.2 ps; 78 delay buffers and 40 groups up a level; expected spreads at SS seg 20.7 pw 25.6 hw 24.9 ps (routed seg 31.4 pw 56.0 hw 69.0 ps by the own check on the extraction); setup repaired to +21.7 ps; 374 hold buffers; 1156 nets and 594 cells changed
eco26c-route,bfa9da9,ECO route,,,,,8,,,flow/eco_route.py on eco26-repair's database with the wires over the 594 changed cells' pins freed (1270 wires; 2426 nets routed; 8 threads): 7847/1326/784/66/30/26/26/10/10 then 7 or 8 for eight passes; 82 min; 32.3 GB peak; 7 of the 8 on M1 between abutting pins; a second pass freeing 2747 wires near them stopped on their guides (DRT-0218); no routed database written
eco27-repair,18abd5e,ECO repair,0.0217,,,,,,,flow/eco.tcl with only unchanged cells locked on r23's routed database (8 threads; 8 min 16 s; 3.8 GB): 77 delay buffers and 40 groups up a level; setup repaired to +21.7 ps; 374 hold buffers; 1153 nets and 593 cells changed; check_placement passes (max displacement 10.2 um) where eco26-repair's database had 23 overlaps and 1 cell outside its row (the resized cells had been locked at their new width)
s27-units,02396b9,synthesis,,,,,,14825.6,105208,storage revision unit by unit (flat syntheses of each unit with the unit-size mapping; variants in a working folder, not committed): additions 4658.2 um2 (PDU tracker 1725.5 compaction 1114.5 header splitter 952.4 cut table 632.0); structures that keep the function save about 873 um2 (60.4%); with changes of function about 2381 um2 (53.9%); 48% needs 11135 um2; no bench run on any variant
r27-route,02396b9,detailed route,-0.0677,-5.5473,-0.0013,0,0,,,recorded run r27 (make signoff RECORD=1 THREADS=12 in a clean clone): every stage to the route as r23; route 87 min at 12 threads to 0 violations; peak 36.0 GB; routed and extracted timing read by the ECO stage
r27-eco-repair,02396b9,ECO repair,0.0217,,,,,,,recorded run r27: only unchanged cells locked; legal placement; 77 delay buffers and 40 groups up a level; 374 hold buffers; 1154 nets changed; 6 min
r27-eco-route,02396b9,ECO route,,,,,1,,,recorded run r27: 2428 nets routed and 86054 held; 7802/1384/769/88/48/30/30 then 1 up to the 64th pass (an M2 short between a held clock gate leaf net and a hold buffer beside the gate); the router then crashed writing access points (signal 11 in dbITerm::setAccessPoint); 56 min; no database; run ended after 3 h 29 min with no final stage views or sign-off
eco27c-route,85faa46,ECO route,,,,,3,,,flow/eco_route.py releasing clock wires too on r27's repaired database (working folder; 12 threads): 2560 nets routed (1406 released) and 85922 held; 8467/1442/785/81/34/32/32/6/5/4/4 then 3 to 7 through the 47th pass; about 29 GB; stopped during its 48th pass at the end of the stop (1 h 45 min), so no violation report was written
r28-place,57b4274,placement,0.0051,0,0.0024,,,10178.8,73557,recorded run r28: make signoff RECORD=1 THREADS=12 STORAGE_THREADS=3 in an untouched clean clone of 57b4274; every stage to the route repeats r23 and r27; 17 min
r28-route,57b4274,detailed route,-0.0677,-5.5473,-0.0013,0,0,,,recorded run r28: global route overflow 0 (23 min); route 33761/5605/4052/133/1/1/0 in 83 min at 12 threads; peak 36.0 GB
r28-eco-repair,57b4274,ECO repair,0.0217,,0.0100,,,,,recorded run r28: 77 delay buffers and 40 groups up a level (pw expected 361.4 to 386.9 ps); 376 hold buffers; 170 cells resized; 1157 nets and 595 cells changed; legal placement; 5 min (r27: 374 hold buffers and 1154 nets at the same thread count)
r28-eco-route,57b4274,ECO route,-0.0128,-0.0808,-0.0047,,0,,,recorded run r28: flow/eco_route.tcl routes the whole block again from its guides (87326 wires removed); 33683/5446/4313/170/0 in 80 min at 12 threads; peak 36.5 GB; extracted setup lost 34.5 ps and hold 14.7 ps against the repair's estimate
r28-signoff,57b4274,sign-off,-0.0128,-0.0808,-0.0047,,0,13227.5,73557,recorded run r28: SIGNOFF FAIL with 27 checks passed; only slack fails (setup -12.8 ps on 14 of 39060 endpoints from u_staging_buffer.stored_q to g_out_slot entries; hold -4.7 ps at FF on 3 scan inputs behind current_address_next); clocks pass (port skew 41.8 ps against 47.05; TT clock-pin slew 49.9 ps); routing drc lvs ir (1.09% VDD 0.79% VSS) electrical pass; own checks: port skew fails (pw 71.2 ps and hw 69.3 ps at SS); xprop on the netlist fails (hw_valid and hw_last unknown after reset); scan shift SLVT floorplan and LEF pass
r28-storage,57b4274,placement,-0.7042,-959.3821,0.0025,,,14855.5,105368,recorded run r28: storage revision synthesized and placed beside the base at 3 threads (51 min); floorplan check fails on 64.2% starting utilization so no tree or route; placed databases compare equal; SIGNOFF FAIL (6 passed: lock design size bench coverage mutants; bench latency 16 cycles and 539.1 Gb/s)
xp28,57b4274,own check,,,,,,,,xprop_check.py on r28's final netlist with the 77 port delay buffers taken out (loads wired to the buffers' sources): the same 949 failures, so the unknown outputs do not come from the delay buffers' place in the clock path; probes of the next-state cone found u_header_splitter.assembled_q[4] and predicted_q[4] unknown at the end of reset, their synchronous reset folded into logic that reads their own output
w28b,57b4274,ECO repair,,,,,,,,second ECO round on r28's ECO-routed database (working folder; 6 and 12 threads): the port-register step stopped on a missing net (invalid command name NULL); with it skipped repair_timing stopped with RSZ-0074 (net _061626_: global route reaches 1 of 5 pins) at -12.8 ps; a full global_route first routed 0 nets and the repair stopped the same way
e29,15c571a,ECO repair,0.0305,,0.0100,,,,,ECO repair of flow/eco.tcl at 15c571a on r28's routed database (working folder; 8 threads): placement estimate under the extraction so that changed nets are estimated as placed; no port-register step; setup repaired from -67.7 to +30.5 ps (margin 30) and hold to +10.0 ps with 330 hold buffers; 919 nets and 438 cells changed; legal placement. Before it the same database with the port-register step and the estimate stopped in repair_design (EST-0104 inconsistent parasitics state); with the step's nets estimated from a SPEF copy without them the step put pw at 329.8 to 380.9 ps where it expected 361.0 to 386.9 and the repair reached only -2.2 ps
x29-synth,15c571a,synthesis,,,,,,10218.6,73659,synthesis of 15c571a with the synchronous reset kept as a library AND or OR cell ahead of each of the 728 flops that have one (flow/reset_last.v; working folder); +102 cells and +39.8 um2 against r28 (73557 and 10178.8); ABC delay 613.0 ps against 657.4; xprop_check.py on the synthesized netlist passes (control outputs known for 400 cycles after reset) where r28's synthesized netlist fails with the same 949 failures as its final one
x29-place,15c571a,placement,-0.0035,-0.0054,0.0019,,,,,placement of x29's netlist at 3 threads (working folder): worst -3.5 ps at u_staging_buffer.g_out_slot[1].entry_q[374] (r28 +5.1 ps); context loop +77.9 ps (r28 +77.1); sign-off equiv on the placed database passes (6 of 6 items)
x29b-storage,d643a30,synthesis,,,,,,14943.2,106036,storage revision synthesized at d643a30 with the reset kept last (working folder): 106036 cells and 14943.2 um2 (r28 105368 and 14855.5); xprop_check.py passes on this netlist and on r28's storage netlist (the storage revision keeps yosys's default mapping script)
r29-place,15c571a,placement,0.0051,0,0.0024,,,10178.8,73557,recorded run r29: make signoff RECORD=1 THREADS=12 STORAGE_THREADS=3 in an untouched clean clone of 15c571a; synthesis placement tree and global route repeat r28 (tree -1.6 ps; global route -30.9 ps with overflow 0)
r29-route,15c571a,detailed route,-0.0677,-5.5473,-0.0013,0,0,,,recorded run r29: route 33761/5605/4052/133/1/1/0 as in r28; 84 min at 12 threads; peak 36.1 GB
r29-eco-repair,15c571a,ECO repair,0.0305,,0.0100,,,,,recorded run r29: flow/eco.tcl with the placement estimate under the extraction and no port-register step; the same result as e29 (330 hold buffers; 108 cells resized of which 57 by threshold; 919 nets and 438 cells changed)
r29-eco-route,15c571a,ECO route,-0.0083,-0.0274,0.0056,,0,,,recorded run r29: the whole block routed again from its guides (87436 wires removed); 33814/5616/4311/156/1/1/0 in 85 min at 12 threads; peak 36.0 GB; the route took 38.8 ps of the repaired setup and 4.4 ps of hold
r29-signoff,15c571a,sign-off,-0.0083,-0.0274,0.0056,,0,13218.4,73557,recorded run r29: SIGNOFF FAIL with 27 checks passed; only slack fails: setup -8.3 ps at SS on 5 of 39060 endpoints (TNS -27.4 ps) from u_header_splitter.send_slot_q[1] to hw_data[12]; hold passes (+5.6 ps) so its pending row failed as stale; clocks pass (port skew 34.0 ps against 47.05; TT clock-pin slew 49.7 ps); drc lvs routing ir (VDD 1.09% VSS 0.79%) electrical and power (177.0 mW) pass. The make log ended after the slack check when the session stopped; the sign-off and own checks were run again on the same build in a clone of 15c571a (RECORD=1; same verdict). Own checks: xprop on the final netlist fails (949 failures as r28); SLVT 0.0%; scan shift; floorplan (44.2%); LEF pass
r29-storage,15c571a,placement,-0.7042,-959.3821,0.0025,,,14855.5,105368,recorded run r29: storage revision placed beside the base at 3 threads as in r28; floorplan check fails on 64.2% starting utilization so no tree or route; its sign-off did not run before the session stopped
v30-vt,9831812,threshold swap,0.0236,0,0.0056,,,,,flow/eco_vt.tcl on r29's ECO database (working folder; 4 threads): one pass over the 23 paths under 10 ps swapped 132 cells (24 RVT to LVT and 108 LVT to SLVT); setup -8.3 to +23.6 ps at SS; hold +5.6 ps unchanged at FF; legal placement; 3 min and 3.0 GB. The same result with every stage reading SLVT timing (v30b at 3d7d0df)
v30-signoff,9831812,sign-off,0.0242,0,0.0056,,0,13218,73557,r29's ECO database through the threshold swap then the final stage stream final report and views by hand in a working clone of 9831812 and scripts/signoff.sh (not a recorded run): setup +24.2 ps at SS and hold +5.6 ps at FF in sign-off; slack failed only on the two stale pending rows; clocks routing ir electrical power gatesim equiv pass; lvs and drc failed on 212 SLVT cells that the stream had left as dummies and passed (7 of 7 and 3 of 3) on the GDS streamed again with the SLVT LEF; record failed only on setup against r28's figure. Own checks: SLVT 0.1%; port skew seg 34.3 pw 56.1 hw 69.7 ahb 6.9 ps at SS (fails; run by hand with PLATFORM_DIR; r29 the same); xprop netlist fails as r29
r30-place,3d7d0df,placement,-0.0035,-0.0054,0.0019,,,10218.6,73659,recorded run r30: make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1 in an untouched clean clone of 3d7d0df (reset gates and threshold swap); placement as x29 (-3.5 ps at g_out_slot[1].entry_q; context loop +77.9 ps); 37 min; floorplan check 44.41% against 44.44%; four-state check passes on the synthesized netlist
r30-groute,3d7d0df,global route,-0.0087,-0.0110,0.0075,0,,,,recorded run r30: tree +0.3 ps (TNS 0) hold +4.0 ps; global route -8.7 ps at a pair-gate enable with overflow 0; context loop +25.6 ps
r30-route,3d7d0df,detailed route,-0.0617,-2.8718,0.0039,0,0,,,recorded run r30: route 35476/5671/4383/114/2/2/0 in 94 min at 14 threads; peak 37.5 GB
r30-eco-repair,3d7d0df,ECO repair,-0.0205,,0.0100,,,,,recorded run r30: setup repair stopped at -20.5 ps on 69 endpoints (u_staging_buffer.write_head) short of its 30 ps margin; 256 hold buffers; 185 cells resized (91 by threshold); 840 nets and 414 cells changed
r30-eco-route,3d7d0df,ECO route,-0.0420,-1.1384,0.0087,,0,,,recorded run r30: whole block routed again from its guides (88007 wires removed); 35221/5801/4390/89/7/7/0 in 91 min at 14 threads; peak 37.4 GB; the route took 21.5 ps of setup
r30-eco-vt,3d7d0df,threshold swap,0.0114,0,0.0087,,,,,recorded run r30: flow/eco_vt.tcl swapped 290 cells on 109 paths in one pass (282 SLVT in the block); setup -42.0 to +11.4 ps at SS; hold +8.7 ps unchanged; context loop now the worst group (+11.4 ps)
