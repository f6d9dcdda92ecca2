run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,note
polarization_first_placement,xpic_polarization,placed,-2.260,-253.134,-0.550,691,,809859,9e6ea8b,RTL 51d075b; outline 1446.00 x 1111.32; ideal clocks; area is placed cells
polarization_second_placement,xpic_polarization,placed,-1.324,-300.094,-0.541,921,,658957,26c139b,RTL 1934ade; outline 1352.16 x 1020.60; shift +5.632; ideal clocks
polarization_third_placement,xpic_polarization,placed,-0.290,-5.035,-0.558,843,,662958,483969d,RTL b43d3ae; shift +5.570; signoff --early PARTIAL; ideal clocks
partition_ntaps6_synth,xpic_polarization,synthesis,,,,,,719151,6b9e6ee,NTAPS 6: 43867 logic cells (48829 with buffers and ties)
partition_ntaps8_synth,xpic_polarization,synthesis,,,,,,709367,6b9e6ee,NTAPS 8: 44070 logic cells (47374 with buffers and ties); chosen
partition_ntaps10_synth,xpic_polarization,synthesis,,,,,,968589,6b9e6ee,NTAPS 10: 63930 logic cells (71372 with buffers and ties)
polarization_fourth_placement,xpic_polarization,placed,-0.253,-2.585,-0.547,0,,667968,0961768,RTL 93b0a21; shift +6.030; start utilization 54.0% fails the check; ideal clocks
polarization_fifth_placement,xpic_polarization,placed,-0.135,-1.595,-0.560,316,,634791,0961768,RTL 54dae66; shift +5.776; combiner path met; IR estimate 4.47%; ideal clocks
polarization_sixth_placement,xpic_polarization,placed,0.017,0.000,-0.560,232,,635082,4064ded,RTL 54dae66; shift +5.904; tap-0 +0.745/+0.319; IR estimate 1.72%/2.88%; signoff --early PARTIAL; ideal clocks
top_spine_height_94,ratsnake_xpic,placed,-0.951,-53.540,0.110,197892,,246259,a466056,spine 94.50 um from cell area alone; partition abstract 1352.16 x 1020.60; ideal clocks; area is the top's placed cells
top_spine_height_200,ratsnake_xpic,placed,-0.662,-6.686,0.135,16,,244975,a466056,spine 200.34 um from the crossing nets; repair with rebuffer chains; ideal clocks
top_placed_timing,ratsnake_xpic,placed,-0.183,-3.145,0.094,10,,246149,24d79f3,func; shift +4.907; fences at their places; rebuffer chains removed; signoff --early PARTIAL; ideal clocks; partition by its placed abstract
top_placed_stem_once,ratsnake_xpic,placed,-0.139,-3.595,0.120,1,,245659,73f8aa2,func; shift +4.907; stem 128.64 um with its edge registers counted once; signoff --early PARTIAL; ideal clocks; partition by its placed abstract
polarization_corner_blockages,xpic_polarization,global placement (failed),,,,,,,5592c59,RTL df6f4db; hard then soft blockages over the north corners; GPL-0305 in the pin channel's region; withdrawn
top_placed_grid_rows,ratsnake_xpic,placed,-0.244,-5.351,0.146,0,,245782,d4cb8b6,func; shift +4.839; empty row beside each partition; static drop VDD 1.36% before the tree (top's cells only); signoff --early PARTIAL; ideal clocks
polarization_eighth_placement,xpic_polarization,placed,-0.096,-0.149,-0.556,36,,633012,139b0bd,RTL df6f4db; shift +5.783; tap-0 +0.791/+0.350; SRAM reads +0.809/+0.835; IR estimate 1.42%/1.93%; signoff --early PARTIAL; ideal clocks
top_placed_port_buffers,ratsnake_xpic,placed,-0.210,-4.936,0.274,0,,248827,00632b0,func; shift +4.850; buffer at every port; 23 pins up to 0.03 ns over the slew limit; the partition's newer view; signoff --early PARTIAL; ideal clocks
polarization_first_route_tree,xpic_polarization,clock tree,-0.000,-0.000,0.050,,,682100,1cc1ab4,RTL cd92233; placement estimate after post-tree repair; SRAM read ports on own branches; offsets -0.012/+0.015 and -0.007/+0.062 ns; insertion 1.98 ns
polarization_first_route_grt,xpic_polarization,global route,-2.52,-147.41,-0.05,177,,,b7affe8,RTL cd92233; scan and test controls free (reset bypass path); functional -0.66; no repair on global routes
polarization_first_route,xpic_polarization,routed,-1.179,-19.83,,,504,682944,b7affe8,RTL cd92233; signoff slack func slow; six detailed-route rounds and one antenna round; 20 antenna nets; whole sign-off FAIL (runs/signoff_first_pass.rst)
top_first_route_tree,ratsnake_xpic,clock tree,-0.05,-0.05,0.05,,,,e259c64,RTL cd92233; placement estimate func slow; partitions' post-tree views; useful skew at the exchange (10 buffers); top registers 3.695 vs partitions 3.671 ns
top_first_route_grt,ratsnake_xpic,global route,,,,0,,,b7affe8,RTL cd92233; first detailed route reached 0 markers in its sixth round but stopped in the antenna round (DPL-0036); rerun without that round
polarization_second_route_tree,xpic_polarization,clock tree,-0.000,-0.000,0.050,,,682051,14303ef,RTL cd92233; placement estimate; repair_design after the tree; hold and clock buffers joined to the pin channel
polarization_second_route_grt,xpic_polarization,global route,-1.33,-143.83,-0.16,31,,,14303ef,RTL cd92233; Metal2-Metal4 closed over both SRAMs; scan and test controls free
polarization_second_route,xpic_polarization,routed,-0.948,,-0.117,,66,682742,5577de1,RTL cd92233; signoff slack func slow and hold fast; 2 router markers before the antenna round; 30 shorts; 17 kit DRC markers; 11 antenna nets; whole sign-off FAIL (runs/second_route.rst)
top_second_route,ratsnake_xpic,routed,-1.132,,-0.019,0,0,,5577de1,RTL cd92233; signoff slack func slow and hold fast; 45 antenna nets; sign-off run whole but drc unfinished (runs/second_route.rst)
polarization_eco_trial1,xpic_polarization,eco routed,-0.797,-8.410,-0.051,1,3,683052,b319b74,route stage database of e5631e3; scan and test controls free; 357 nets rerouted with trunks kept; the router rerouted 61 trunks and left both clock ports open so timing is not comparable; 113 slew pins; 16 antenna nets (runs/partition_eco_route.rst)
polarization_eco_trial2,xpic_polarization,eco repair (failed),,,,,,,e75d7ad,placement estimates read before the ECO start; the first repair command stopped with EST-0104; nothing routed
polarization_eco_trial3,xpic_polarization,eco routed,-0.522,-4.632,0.086,0,2,684348,d479c2b,scan and test controls free (held -0.214 and TNS -0.476); trunks rerouted whole and every port connected; 658 nets rerouted; 167 slew pins; 17 antenna nets; router 4682 to 2 markers in ten rounds (runs/partition_eco_route.rst)
polarization_rebuild,xpic_polarization,routed,-0.930,-21.59,-0.107,,1,682775,e5631e3,RTL cd92233; the third route's flow built again on a new machine; signoff slack func slow and hold fast; whole sign-off OPEN (22 passed); 4 router markers; 12 antenna nets (runs/top_routed_views.rst)
top_third_route,ratsnake_xpic,routed,,,,29,0,,e097be6,RTL cd92233; first top on the routed partition's views; global route -0.88 ns and hold -0.15 ns; 3 antenna nets; sign-off timing checks stopped on an escaped fanout net name in the SPEF (STA-1670); files lost with the machine
top_fourth_route,ratsnake_xpic,global route,-1.37,-88.41,-0.07,45,,,29b2bf9,RTL cd92233; useful skew aimed at 0.6 ns (14 buffers) and hold margin 0.1 ns; hold delay cells on the rescale inputs; stopped in detailed route
top_fifth_route,ratsnake_xpic,routed,-1.047,-41.87,-0.025,54,,287200,43ae3be,RTL cd92233; signoff slack func slow and hold fast; every check but drc FAIL (20 passed); 3 antenna nets; flat func setup -0.599 ns and hold -0.122 ns; drc run unfinished (runs/top_routed_views.rst)
top_lost_count_grt,ratsnake_xpic,global route,-2.07,-136.56,-0.03,99,,,,registered lost count with global placement out of routability mode on the routed views; a trial kept off the main line (runs/top_routed_views.rst)
top_fifth_route_eco,ratsnake_xpic,eco routed,-0.998,-16.19,-0.031,,0,287994,848cd1c,RTL cd92233; signoff slack func slow and hold fast; every check but drc PARTIAL (23 passed); 493 nets rerouted to no marker in 1010 s; 81 slew pins; core_clk port skew 0.529 ns; flat func setup -0.569 ns and hold -0.122 ns (runs/top_routed_views.rst)
polarization_rebuild2,xpic_polarization,routed,-0.865,-20.94,-0.115,31,1,682775,c0c3eb7,RTL cd92233; the third route's flow built again on a second new machine with one SPEF a corner; whole sign-off OPEN (22 passed); 4 router markers; 13 antenna nets (runs/top_drc_rebuild.rst)
top_sixth_route_eco1,ratsnake_xpic,eco routed,-1.148,-50.68,-0.017,33,4100,289420,c0c3eb7,RTL cd92233; whole sign-off OPEN (23 passed); ECO global routes round the die's edges (absent_event[0] 0.975 pF); shift recovery -1.902 ns; first drc result (runs/top_drc_rebuild.rst)
top_sixth_route_eco2,ratsnake_xpic,eco routed,-0.982,-14.46,0.002,33,4100,,c0ccd22,RTL cd92233; ECO global route at whole track capacity; sign-off slack electrical clocks antenna routing and whole run; 72 slew pins (runs/top_drc_rebuild.rst)
top_branch_buffer_trial,ratsnake_xpic,eco routed,-0.979,-18.39,,33,,,,registers on level-4 clock branches given leaf buffers; port skew 0.522 ns; not taken (runs/top_drc_rebuild.rst)
top_sixth_route_eco3,ratsnake_xpic,eco routed,-1.015,-13.94,-0.010,33,4100,289830,99d20b7,RTL cd92233; whole sign-off with drc OPEN (23 passed); 3 slew pins; 3 antenna nets; flat func setup -1.015 ns (runs/top_drc_rebuild.rst)
top_sixth_route_eco,ratsnake_xpic,eco routed,-1.022,-13.96,0.015,33,4100,290100,48fd20d,RTL cd92233; whole sign-off with drc: 23 passed and antenna passing but failed on its stale pending row (passes alone); drc M4.b 4 (the partition's marker) and metal1_pin_Offgrid 4096 (kit SRAM cells); 3 slew pins; flat func setup -1.022 ns (runs/top_drc_rebuild.rst)
polarization_eco_trial4,xpic_polarization,eco routed,,,,,40,,c0ccd22,ECO with corner SPEFs and an antenna round; SRAM nets rerouted after DRT-1231; 40 router markers and 9 antenna nets; not in the chain (runs/top_drc_rebuild.rst)
polarization_eco_trial5,xpic_polarization,eco routed,-0.609,-3.92,,,6,,48fd20d,ECO global route at whole track capacity; sign-off slack hold met; 239 slew pins; 12 antenna nets; LVS short VSS to u_buffer_read/net17666; not in the chain (runs/top_drc_rebuild.rst)
polarization_wire_rc_grt,xpic_polarization,global route,-3.11,-257.91,-0.74,502,,,f75938d,RTL cd92233; fitted wire values in every stage; 2100 more buffers than with the platform's; detailed route left 384 markers over the tap SRAM and was stopped (runs/closure_partition.rst)
polarization_trial1_eco,xpic_polarization,eco routed,-1.036,-13.89,0.095,17,0,,59291a0,platform wire values; tree -0.14 ns; global route -1.14 ns; slew 114 pins; ECO figures on its own extraction (runs/closure_partition.rst)
polarization_trial2_eco,xpic_polarization,eco routed,-1.228,-11.83,0.070,14,,,59291a0,platform values for global placement only; tree -0.58 ns; global route -1.44 ns; slew 159 pins (runs/closure_partition.rst)
polarization_closure_grt,xpic_polarization,global route,-1.74,-349.99,-0.01,11,,,4b5daaa,RTL cd92233; fitted wires but global placement; SRAM leaves in the pin channel; reset trees of buf_8; tree -0.58 ns (runs/closure_partition.rst)
polarization_closure_route,xpic_polarization,routed,-1.327,-35.82,-0.023,,0,,4b5daaa,route stage before the ECO; 251 slew pins (runs/closure_partition.rst)
polarization_closure_eco1,xpic_polarization,eco routed,-2.630,-21.77,0.074,,,690850,4b5daaa,ECO run 1: resized cells legalized up to 181 um away; antenna nets rerouted whole; VSS short; whole sign-off FAIL (runs/closure_partition.rst)
polarization_closure_eco8,xpic_polarization,eco routed,-0.881,-14.44,0.049,,0,,2e5f092,ECO run 8 in the chain: far-moved resized cells restored with their orientation; nets round the tap SRAM kept; 237 slew pins; whole sign-off in runs/closure_partition.rst
top_closure_attempt,ratsnake_xpic,global route (failed),-9.70,-3120.22,-1.31,139757,,,50603e2,RTL 147e0fc on the rebuilt partition; tree-stage legalization moved 955 cells 281226 um; the rebuilt partition's LEF alone reproduces it (runs/closure_top_attempt.rst)
top_fence_grt,ratsnake_xpic,global route,-0.87,-29.01,-0.11,113,,,3eb5240,RTL 147e0fc on polarization_closure_eco8; fence members moved inside their fences before each legalization; tree-stage displacement 21121 um; 11 useful-skew buffers at the exchange (runs/closure_top_attempt.rst)
top_fence_eco,ratsnake_xpic,eco routed,-0.817,-19.23,,,,,f332346,same build to GDS; routed -1.518 before the ECO; 78 of 149 resized cells sent back; figures are flat top-only endpoints at the slow corner on the partition of ECO run 8; no sign-off run (runs/closure_top.rst)
top_eco_limit30_trial,ratsnake_xpic,eco routed,-0.776,-17.43,,,,,f332346,scratch ECO on top_fence_eco's routed database with resized cells sent back only past 30 um (37 of 149); 4 antenna nets against 2; flat top-only endpoints; not adopted (runs/closure_top.rst)
polarization_padding_trial,xpic_polarization,eco repair (stopped),-1.565,-44.74,0.103,,,,8e3c5f1,one free site each side of the canceller cells at placement; tree -0.66 ns; global route -1.22 ns; routed figures; ECO repair -0.543 ns with 72 of 167 resized cells sent back; stopped (runs/closure_partition_digits.rst)
polarization_digits_trial,xpic_polarization,eco routed,-0.677,-12.07,0.082,,,,0bb2dc4,Booth digit registers copied per axis; tree -0.69 ns; global route -1.25 ns; routed -0.636 ns; ECO by sizing only; 253 slew pins; ECO figures on its own extraction (runs/closure_partition_digits.rst)
polarization_digits,xpic_polarization,eco routed,-0.696,-12.69,0.070,0,,693758,9d26d1a,RTL 0bb2dc4 (digit copies); global route -1.25 ns TNS -315.26; routed -0.624 ns; ECO by sizing only; whole sign-off OPEN with 26 passing (runs/closure_partition_digits.rst)
polarization_exits_trial,xpic_polarization,eco routed,-0.412,-13.32,0.082,,,,765e26c,52 buffers at the tap SRAM's corners at placement; own thread counts; global route -1.08 ns TNS -297.3; routed -0.460 ns; 187 slew and 4 capacitance pins; ECO figures on its own extraction (runs/closure_partition_digits.rst)
polarization_exits,xpic_polarization,eco routed,-0.417,-12.56,0.082,,4,,765e26c,corner buffers at the flow's thread counts; routed -0.460 ns; 187 slew and 4 capacitance pins; 8 antenna nets; the ECO rerouted two corner-buffer nets across the tap SRAM on Metal4: sign-off FAIL on routing (2 shorts) and LVS (1 short); reverted in 8de905f (runs/closure_partition_digits.rst)
top_digits,ratsnake_xpic,eco routed,-0.745,-12.96,0.001,70,0,300062,8de905f,release 1.0 build: RTL 9d26d1a on polarization_digits; tree -0.62 ns; global route -0.94 ns TNS -50.47; routed -1.085 ns; ECO sent back 93 of 177 resized cells; sign-off slack figures; whole sign-off OPEN with 26 passing (runs/closure_top.rst; runs/release.rst)
polarization_channel_trial,xpic_polarization,eco routed,-0.451,-11.26,0.072,,,,0cedc3c,trial on a branch after the release: corner buffers; repair of the violating nets on global routes; diodes moved to their gates; global route -1.08 ns TNS -283.7; routed -0.445 ns; sign-off 20 slew pins and 2 antenna nets (runs/closure_partition_channel.rst)
polarization_closure,xpic_polarization,eco routed,-0.391,-15.12,0.069,,0,695614,94dbbd0,the channel trial's fixes with the chain-following channel join and scan port buffers at stitching; global route -1.08 ns TNS -306.73 (51 violating nets repaired, 2 left); routed -0.596 ns; 12 slew pins; 2 antenna nets; whole sign-off OPEN with 26 passing (runs/closure_partition_rebuild.rst)
top_closure_wide,ratsnake_xpic,eco routed,-0.588,-8.48,0.026,,0,298650,f5d79b2,RTL f5d79b2 (one-hot readback select) on polarization_closure; stem derived from area at 131.52 um; global route -0.92 ns TNS -52.68 (3 violating nets repaired); routed -0.761 ns; whole sign-off FAIL on the die goal (6,486,044 um2) and two stale pending rows; antenna and clocks met (runs/closure_top_rebuild.rst)
top_closure,ratsnake_xpic,eco routed,-0.518,-6.23,-0.032,,0,302010,af6abaa,stem and spine at their frozen sizes; tree -0.50 ns; global route -0.96 ns TNS -63.12 (10 violating nets repaired); routed -0.628 ns; ECO sent back 64 of 137 resized cells; shift removal -0.032 ns (fast); 84 slew pins; 1 antenna net; clocks met (runs/closure_top_rebuild.rst)
top_closure_drivers,ratsnake_xpic,eco routed,-0.401,-5.29,-0.012,,0,302040,3fb11a6,single buffers that drive partition inputs sized to sg13g2_buf_4 at global route (59); global route -0.97 ns TNS -63.09; routed -0.744 ns; ECO sent back 28 of 88 resized cells; shift removal -0.012 ns (fast); 23 slew pins; no antenna net; whole sign-off OPEN with 27 passing (runs/closure_top_rebuild.rst)
polarization_balance_trial,xpic_polarization,tree (trial),-0.71,,,,,,94dbbd0,clock_tree_synthesis -balance_levels on the closure build's placement; same -0.71 ns and 1.18 ns setup skew as without; not adopted (runs/closure_partition_rtl.rst)
polarization_rtl,xpic_polarization,eco routed,-0.162,-0.27,0.037,,0,689100,85b8f4e,RTL 85b8f4e (rescale controls per rescaler; round_saturate); placement repair -0.038 ns; tree -0.20 ns TNS -0.69; global route -0.57 ns TNS -108.91 (43 violating nets repaired, 2 left); routed -0.158 ns; 25 slew pins on 9 nets; no antenna net; whole sign-off OPEN with 27 passing; the top on it read -0.803 ns routed with partner_out clock-to-output up to 0.70 ns longer (runs/closure_partition_rtl.rst)
polarization_weak_buffer_trial,xpic_polarization,global route (trial),-0.56,-102.0,-0.02,,,,f11ab35,1681 single and double buffers over 0.3 ns of slew sized to sg13g2_buf_4 at the tree; tree -0.19 ns TNS -1.49; not adopted (runs/closure_partition_rtl.rst)
top_weak_buffer_trial,ratsnake_xpic,global route (trial),-0.88,-57.72,-0.07,,,,f11ab35,527 weak buffers sized to sg13g2_buf_4 at the tree on the closure build's placed top and partition views; the same sizing at global route stopped with EST-0104; adopted (runs/closure_top_rtl.rst)
polarization_outputs,xpic_polarization,eco routed,-0.085,-0.085,0.041,,0,689780,0bc6cd2,cells from the partner and tracker outputs back to their registers sized up at the tree (105); tree -0.20 ns TNS -0.74; global route -0.58 ns TNS -112.74 (53 violating nets repaired, 3 left); routed -0.086 ns; 19 slew pins; no antenna net; whole sign-off OPEN with 27 passing (runs/closure_partition_rtl.rst)
top_rtl_first,ratsnake_xpic,eco (failed),-0.803,-165.04,0.088,,,,f11ab35,on polarization_rtl (85b8f4e); 527 weak buffers sized at the tree; global route -0.99 ns TNS -60.90; routed figures; the ECO's antenna round stopped with GRT-0232 (runs/closure_top_rtl.rst)
top_rtl_second,ratsnake_xpic,global route (failed),-0.97,-59.71,-0.21,35,,,0bc6cd2,on polarization_outputs; the incremental route after the repair of violating nets stopped with GRT-0232 (runs/closure_top_rtl.rst)
top_rtl,ratsnake_xpic,eco routed,-0.307,-4.95,-0.086,,0,301810,dd723e1,on polarization_outputs; every net routed again after the repair on global routes; tree -0.63 ns TNS -70.23; global route -0.97 ns TNS -59.55; routed -0.517 ns; ECO sent back 30 of 94 resized cells; 6 slew pins; 4 rx_clk pins at 155.94 ps (typical); no antenna net; whole sign-off OPEN (runs/closure_top_rtl.rst)
top_onehot_datapath,ratsnake_xpic,global route (stopped),-0.70,-12.62,-0.23,,,,31437dd,on polarization_outputs; one-hot rescale datapath; 11 skew buffers on each rescale gate (7 before); tree stage into the rescale registers -0.818 ns with no skew buffer (runs/rescale_depth.rst)
polarization_eco_blockages_first,xpic_polarization,eco routed,0.069,0.000,0.094,,,,747e036,ECO on the routed database of 0bc6cd2 with blockages over the SRAMs and no held nets; 2 slew pins on a driver whose size went back; 1 antenna net at 213.39 against 200 (runs/closure_partition_eco.rst)
polarization_eco_blockages_second,xpic_polarization,eco routed,0.069,0.000,0.094,,,,56f7acf,antenna round under the blockages (0 nets); slew pass on placement estimates found nothing; 2 slew pins
polarization_eco_blockages,xpic_polarization,eco routed,0.069,0.000,0.041,,0,689940,5a6ae86,slew drivers listed before repair; 3 buffered after legalization; no slew pin; no antenna net; whole sign-off PASS with 29 passing (runs/closure_partition_eco.rst)
top_two_stage_first,ratsnake_xpic,eco routed,-0.086,-0.435,0.000,,,,f410065,on polarization_eco_blockages_second; two-stage exchange; 6 skew buffers a gate; global route -0.48 ns TNS -3.33; 8 config decoder endpoints from header_q; 38 slew pins in the stem; clocks met; sign-off slack electrical and clocks only
top_two_stage_second,ratsnake_xpic,eco routed,-0.177,-1.101,-0.011,,,,8b52ae3,on polarization_eco_blockages; 8 config decoder endpoints from header_q[2]; output hold -0.011 ns at m_axis_fec1_tdata[10] (fast); 25 slew pins in the stem; clocks met; sign-off slack electrical and clocks only
top_config_decoder,ratsnake_xpic,eco routed,0.000,0.000,-0.075,,,,2db75f6,on polarization_eco_blockages; config decoder index registers off state_next; ECO slew passes; setup met; 2 hold misses at scan inputs in the stem; 4 slew pins; 1458 nets open after the antenna round's legalization moved 1229 routed cells (DPL-0036); sign-off slack electrical clocks and parasitics only (runs/closure_top_two_stage.rst)
top_second_round_locked,ratsnake_xpic,eco routed,-1.016,-15.71,0.000,,,,3b55712,second ECO round; cells locked around the antenna round; a slew buffer on u_polarization3/tracker_flush at the block's corner; 4 slew pins; 8 antenna nets
top_second_round,ratsnake_xpic,eco routed,0.000,0.000,0.000,,,,1dc90c7,slew buffers at the driver's pin; tree 6 skew buffers a gate; global route -0.69 ns TNS -63.46; 3 slew pins at 0.911 ns; 6 antenna nets on Metal4; whole sign-off in runs/closure_top_two_stage.rst
top_antenna_diodes,ratsnake_xpic,eco routed,0.000,0.000,0.000,,,,6d95f2d,own diodes beside each violating gate in both ECO rounds (6); slew buffer at the partition output pin; sign-off setup +0.042 ns hold +0.098 ns; no slew pin; no antenna net; SIGNOFF PASS (runs/closure_top_antenna.rst)
scale_copy_trial,ratsnake_xpic,detailed route,-0.42,-8.88,,51,,,333a69a,branch scale-copy-final; exchange scale table copy; tree 0 useful-skew buffers (+0.075 ns into the rescale registers); global route figures; route stage antenna round stopped with DPL-0036 on 1 of 49 diodes (runs/skew_scale_copy_attempt.rst)
scale_copy_final,ratsnake_xpic,eco routed,-0.187,,,,,,a28221f,branch scale-copy-final; own antenna round in the route stage and antenna buffers in the ECO; no antenna net; sign-off FAIL on slack (13 endpoints) clocks (port skew 0.910 ns) and electrical (9 clock slew pins); flat skew 1.921 ns after the ECO rerouted trunks with 508 um detours
scale_copy_kept_trunks,ratsnake_xpic,eco,,,,,,,e585c50,branch scale-copy-final; trunks kept through the ECO; detailed route stopped with DRT-0206 (pins not visited by the trunks' guides)
sram_read_clock_partition,xpic_polarization,eco routed,0.044,0.000,0.044,,,,25c858e,branch sram-read-clock; partition ECO sets each SRAM read clock back (own leaf sg13g2_buf_4 and a new sg13g2_buf_8; tap branch_1 sg13g2_buf_8); offsets 0.041 to 0.052 and 0.057 to 0.084 ns after the edit; sign-off FAIL on electrical only (2 slew pins on one ECO slew buffer net; 1.086 ns); runs/sram_read_clock_attempt.rst
sram_read_clock_top,ratsnake_xpic,eco routed,0.092,0.000,0.091,,,,25c858e,branch sram-read-clock; top on that partition; sign-off FAIL on levels only; R10 flat met (0.032 to 0.075 ns); flat skew 1.054 ns; flat func setup +0.072 ns hold +0.076 ns
polarization_sram_read_clock,xpic_polarization,eco routed,0.044,0.000,0.044,,0,690058,6537f81,SRAM read clocks set back in the ECO and its slew buffers joined to the pin channel (1 joined; last legalization max displacement 23.8 um); no slew pin; ECO 150 s and route 2632 s; whole sign-off PASS with 29 passing (runs/sram_read_clock_attempt.rst)
top_sram_read_clock,ratsnake_xpic,eco routed,0.092,0.000,0.091,,0,313577,6537f81,top on polarization_sram_read_clock; whole sign-off PASS with 30 passing; R10 flat met (0.034 to 0.075 ns slow); flat skew 1.054 ns; flat func setup +0.072 ns hold +0.076 ns
trunks_first_trial,xpic_polarization,detailed route,,,,,0,,6537f81,trial on the global route database (flow/trials/trunks_first); trunks alone on Metal4 and Metal5 then the rest; trunks free: 64 of 191 trunk nets with stubs (route stage 116); trunks held as obstructions with their pins' access points cleared: 0 of 191 with stubs and 0 router violations; trunk check PASS (runs/clock_trunk_route_trial.rst)
trunks_held_obstructions,xpic_polarization,eco routed,0.048,0.000,0.042,,,,6bf4db0,branch trunks-held; trunks routed alone first and held as obstructions in every detailed route; final trunk check 8 of 193 with stubs (124 in the flow of 6537f81); sign-off FAIL on routing drc lvs (26 shorts on Metal3 and 47 spacing violations between trunks and other nets that the router did not report) (runs/clock_trunks_in_flow.rst)
trunks_held_obstructions_top,ratsnake_xpic,detailed route,-0.676,-110.168,-0.218,,,,6bf4db0,branch trunks-held; top on trunks_held_obstructions; route stage trunk check 1 of 224 with stubs (160 of 230 in the flow of 6537f81); slacks read by the first ECO before repair; ECO stopped in legalization (DPL-0016)
trunks_held_special,xpic_polarization,eco routed,0.025,0.000,0.041,,,,9e222d8,branch trunks-held; trunks held as special wires instead; final trunk check 8 of 193 with stubs; sign-off FAIL on routing antenna drc lvs (23 shorts on Metal3 and 47 spacing violations as before; one leaf net at antenna ratio 342); the router kept other nets clear of neither hold (runs/clock_trunks_in_flow.rst)
trunks_held_special_top,ratsnake_xpic,detailed route,-0.709,-130.660,-0.212,,,,9e222d8,branch trunks-held; top on trunks_held_special; route stage trunk check 2 of 224 with stubs; slacks read by the first ECO before repair; ECO stopped in legalization (DPL-0016)
trunks_patches_first,xpic_polarization,eco routed,0.093,0.000,0.037,,0,690093,5569a01,trunks held with the router's patches (flow of 5569a01 before its diode reach and slew margin); final trunk check 8 of 193 with stubs (9 by the report); sign-off FAIL on antenna (one leaf net at ratio 217.91 its diode 22.6 um away taken out) and electrical (2 slew pins at 0.921 ns); routing drc and lvs PASS (runs/clock_trunks_in_flow.rst)
polarization_trunks_patches,xpic_polarization,eco routed,0.104,0.000,0.037,,0,690214,953e78c,trunks held with the router's patches; diode reach 25 um; ECO slew drivers listed from 5% under the limit; whole sign-off PASS with 29 passing; final trunk check 8 of 193 with stubs (runs/clock_trunks_in_flow.rst)
top_trunks_patches,ratsnake_xpic,eco routed,0.069,0.000,0.101,,0,313387,953e78c,top on polarization_trunks_patches; ECO reads its constraints again on the routed parasitics; whole sign-off PASS with 30 passing; trunk check 3 of 224 with stubs; flat skew 0.871 ns; flat func setup +0.069 ns hold +0.096 ns (runs/clock_trunks_in_flow.rst)
main_flow_rebuild_top,ratsnake_xpic,eco routed,-1.620,-358.973,0.087,,,,7f07a9a,main's flow rebuilt beside the trunk builds for comparison; slacks read by its first ECO before repair (-1.509 ns with the constraints read again on the routed parasitics); its second ECO read -0.333 ns before repair; sign-off not run; cause not traced (runs/clock_trunks_in_flow.rst)
top_far_sinks,ratsnake_xpic,eco routed,0.049,0.000,0.100,,0,313158,74f0874,top on polarization_trunks_patches; far sinks of a leaf in groups with a buffer each; whole sign-off PASS with 30 passing; trunk check 4 of 226 with stubs; flat skew 0.793 ns (0.871 before); flat func setup +0.049 ns hold +0.096 ns (runs/clock_trunks_in_flow.rst)
top_nearest_leaf,ratsnake_xpic,eco routed,,,,,,,e55a64e,branch nearest-leaf; far sinks moved first to the nearest other leaf of their tree within 400 um; flat skew 0.813 ns (0.793 on main) the latest sink now an exchange rescale register; sign-off stopped unfinished; not merged (runs/clock_trunks_in_flow.rst)
base_rebuild_f8cb6f9,ratsnake_xpic,final,,,,,,,f8cb6f9,whole rebuild of main's design files (those of 74f0874) on a new machine; sign-off not run; its GDS took the top's extra DRC rules (pass) and the strict antenna deck (net1523 at 267.6) (runs/top_drc_antenna.rst)
pairing_repairs_partition,xpic_polarization,eco route crashed,-0.180,-1.400,0.100,0,,,14ae445,branch pairing-repairs; 47848 cells; global route with 10% of Metal4 kept at the tap SRAM corner; ECO setup after repair with record_step the worst endpoint; eco route took signal 11 in repair_antennas (runs/pairing_repairs_build.rst)
pairing_repairs_top_floorplan,ratsnake_xpic,floorplan failed,,,,,,,407a119,branch pairing-repairs; spine routing estimate 212.23 um against the frozen 200.34 um with 455 nets across the busiest cut (427 on main and 429 allowed) (runs/pairing_repairs_build.rst)
pairing_build_partition_first,xpic_polarization,signed off (fail),-0.052,,0.054,0,0,,7790867,47971 cells at synthesis; sign-off failed slack (6 endpoints acc_rows_q to partner_out_q) and antenna (channel_exit_61_net at 222.42); route stage rerun after DRT-0297 from renamed diodes (runs/pairing_build.rst)
pairing_build_partition_second,xpic_polarization,signed off (fail),-0.059,-0.159,0.054,0,0,701316,f196686,ECO again with setup margin 0.1 ns and diodes joining the pin channel fence; sign-off failed only slack (5 partner_out_q endpoints); antenna passes (runs/pairing_build.rst)
pairing_build_top,ratsnake_xpic,signed off (fail),-0.467,,,,0,,f196686,top on the second pass's views; sign-off failed slack (26 endpoints at the partitions' partner_in ports; the partition's setup there grew from 0.81 to 1.39 ns) electrical (12 slew pins) and antenna (tracker_read[1] at 255.09); flat skew 0.740 ns (runs/pairing_build.rst)
pairing_closure_partition_rebuffer,xpic_polarization,eco routed,-0.110,-0.352,0.100,0,,,737a7d1,trial not committed (that commit's ECO with one more repair line): ECO rebuffering and load splitting after sizing; 39 buffers; same partner_out_q endpoints missed once routed; dropped (runs/pairing_closure.rst)
pairing_closure_partition,xpic_polarization,signed off,0.055,0.000,0.055,0,0,701344,fccf3c6,ECO puts the partner_out_i and partner_out_q clock pins behind an sg13g2_buf_1 on each of 9 leaves; SIGNOFF PASS with 29 checks; utilization 57.8% at the end (MISS of the own check) (runs/pairing_closure.rst)
pairing_closure_top,ratsnake_xpic,signed off,0.043,0.000,0.100,0,0,335894,fccf3c6,four-level prefix in the exchange saturation; useful skew aimed at 0.8 ns (4 buffers a gate); SIGNOFF PASS with 30 checks; flat skew 0.820 ns (MISS of the own check) (runs/pairing_closure.rst)
backlog_partition_first,xpic_polarization,signed off (fail),,,,0,,,ed092d3,RTL of 7a5d07f (pair backlog; partition unchanged); tree on sg13g2_buf_8 throughout; utilization 56.2% after the tree and 56.5% at the end; sign-off stopped after LVS failed: core_clk in 2 pieces (the ECO dropped the trunk rule of core_clk once the route gave it three diodes) (runs/dropout_backlog.rst)
backlog_partition_second,xpic_polarization,signed off (fail),0.083,0.000,0.034,0,0,685590,075f860,ECO keeps every trunk's rule; LVS passes; sign-off failed clocks only: 175.23 ps at the typical corner against 150 ps on 7 register clock pins of one sg13g2_buf_8 leaf (runs/dropout_backlog.rst)
backlog_partition,xpic_polarization,signed off (fail),0.083,0.000,0.034,0,0,685598,42cf9e7,ECO sizes tree buffers over 0.19 ns at the slow corner (3) but its legalization sent the leaf of memory_address back to sg13g2_buf_8 (7 of 24 resized cells went back); sign-off failed clocks only: 183.11 ps at the typical corner on 9 pins; 28 checks pass; 50.06 mW; IR 0.10%; utilization 56.2% and 56.5% (runs/dropout_backlog.rst)
backlog_top,ratsnake_xpic,signed off (fail),-0.151,,,,,,42cf9e7,top on the third partition's views; far capture and CRC gates of the configuration decoder fed by a chain from the tree's root; exchange useful skew 5 buffers a gate; second ECO estimate -0.230 ns at u_config_decoder/crc_q[27]; sign-off slack fails by 0.151 ns on 12 endpoints (scale_table to the exchange rescale registers); levels fails after the partition; the other 28 checks pass (runs/dropout_backlog.rst)
slow_pairing_partition,xpic_polarization,signed off,0.081,0.000,0.034,0,0,685710,124c078,ECO gives the memory_address leaf registers across the tap SRAM an sg13g2_buf_16 at their centre; SIGNOFF PASS with 29 checks; utilization 56.2% after the tree and 56.5% at the end; trunk check 11 of 197
slow_pairing_top,ratsnake_xpic,signed off (fail),0.071,0.000,0.100,688,,351060,102e022,RTL with measuring unpaired reads; ECO adds 5 useful-skew buffers on carrier 0's rescale gates; SIGNOFF FAIL on routing lvs drc from four nets left inside the partitions at route (overflow at global route); flat skew 1.225; strict antenna 0 markers
fba09ef_clean_partition,xpic_polarization,signed off (fail),0.081,0.000,0.034,0,0,685630,fba09ef,clean build of fba09ef; SIGNOFF FAIL on record alone (cell area and power against the figures of fccf3c6); make level-slew: 4 clock pins over the 0.35 ns clock-path limit (clkbuf_0_rx_clk/A 0.3927 ns; rx_clk 0.3895 ns; the input buffer SRAM's write clock leaf and branch 0.3865 and 0.3822 ns) (runs/clock_port_slew.rst)
fba09ef_clean_top,ratsnake_xpic,signed off (fail),-0.389,,0.099,,,352600,fba09ef,clean build of fba09ef; SIGNOFF FAIL on slack (frame_count[0] to frame_count[30] of g_stream[1]); routing drc lvs (u_config_decoder/_0578_ inside u_polarization3); levels; record; make level-slew: rx_clk 0.5677 ns and clkbuf_0_rx_clk/A 0.5750 ns over 0.35 ns (runs/clock_port_slew.rst)
port_buffer_tree_partition,xpic_polarization,signed off (fail),0.059,,0.035,,,685530,622599e,clock port buffers in the tree stage; SIGNOFF FAIL on clocks (memory_address leaf 152.64 ps at typ); routing and lvs (one Metal2 short of clknet_leaf_82_core_clk_regs); record; make level-slew PASS; its top stopped in the route stage at DPL-0036 (runs/clock_port_slew.rst)
port_buffer_eco_sized_partition,xpic_polarization,signed off (fail),0.115,,0.038,,,685650,22e7638,clock port buffers in the ECO; clkbuf_1_1_0_rx_clk sized to sg13g2_buf_16 and moved 108 um by legalization; SIGNOFF FAIL on routing and lvs (one Metal2 short of clknet_1_1_0_rx_clk) and record; 27 checks passed; make level-slew PASS (runs/clock_port_slew.rst)
port_buffer_eco_sized_top,ratsnake_xpic,signed off (fail),-0.134,,,,,,22e7638,top on that partition with the top's clock port buffers and the prefix incrementer (127e8c7); signoff run stopped by hand after 26 checks: slack fails (m_axis_cfg_tready to u_config_decoder/word_select_q[6] behind a 0.60 ns hold delay cell); routing and the other 24 pass; frame counters met; make level-slew PASS at func slow (runs/clock_port_slew.rst)
clock_port_partition,xpic_polarization,signed off,0.115,0.000,0.038,0,0,685469,6eae644,ECO puts an sg13g2_buf_16 beside each clock pin and a repeater at the input buffer SRAM's write clock leaf and branch; SIGNOFF PASS with 29 checks and --record; make level-slew: no clock pin over 0.35 ns in either mode or corner; closest 0.280 ns (runs/clock_port_slew.rst)
clock_port_top,ratsnake_xpic,signed off (fail),-0.066,,0.100,,,360271,6eae644,top ECO puts an sg13g2_buf_16 beside each clock pin; frame counters through the prefix incrementer met; SIGNOFF FAIL with 27 checks and --record: slack (m_axis_cfg_tready to u_config_decoder/word_select_q[6] behind the tree stage's 0.60 ns hold delay cell) and routing and lvs (one Metal2 short at 2859.84 1158.78); make level-slew no clock pin over 0.35 ns; flat hold -0.072 on 9; flat skew 1.244 (runs/clock_port_slew.rst)
top_eco_dont_touch_trial,ratsnake_xpic,signed off (slack only),-0.231,,0.100,,,,0188838,top ECO on the routed top of 6eae644 with hold3349 taken out and the input paths' nets kept from the hold repair; signoff run --only slack: header_q[6] to state_q[5] behind two delay cells on 3 endpoints (runs/sign_off_both_levels.rst)
top_eco_setup_margin_trial,ratsnake_xpic,eco (stopped),-0.32,,,,,,2cba3ff,hold repair with -setup_margin 0.3 and the configuration inputs 0.25 ns earlier: 393 hold buffers; ECO read -0.32 ns into word_select_q[6]; stopped (runs/sign_off_both_levels.rst)
sram_read_leaf_partition,xpic_polarization,signed off (fail),-1.100,,-1.226,,,685630,8df0b45,SRAM read clock leaf third buffer and stage chosen on the routed arrivals (0.017 to 0.047 ns and 0.012 to 0.078 ns); legalization moved the input buffer's third buffer 148 um; SIGNOFF FAIL on slack and electrical (slew 1.143 ns); left out of the flow (runs/sign_off_both_levels.rst)
sign_off_partition,xpic_polarization,signed off,0.115,0.000,0.038,0,0,685469,600d887,stages of 6eae644 (same flow); SIGNOFF PASS with 30 checks; make level-slew PASS; R10 0.107 and 0.142 ns MISS (runs/sign_off_both_levels.rst)
sign_off_top,ratsnake_xpic,signed off,0.061,0.000,0.100,0,0,361937,600d887,ECO takes out hold3349 behind m_axis_cfg_tready and puts delay cells before the configuration registers for the flat reference and routes the short's nets again; SIGNOFF PASS with 30 checks and --record; flat timing met (hold +0.008 ns); skew 1.250 ns MISS; trunks 12 of 200 and 15 of 287 MISS (runs/sign_off_both_levels.rst)
sram_read_leaf_fence_partition,xpic_polarization,signed off,0.115,,0.039,,,685660,c5f8581,SRAM read clock leaf third buffer and stage chosen on the routed arrivals and joined to the fence they stand in; routed partition alone 0.016 to 0.045 ns and 0.002 to 0.073 ns behind the SRAMs (R10 met); SIGNOFF PASS with 30 checks; not in the flow since a new partition needs the top built again from synthesis (runs/sign_off_both_levels.rst)
sram_read_clock_partition,xpic_polarization,signed off,0.115,0.000,0.039,0,0,685656,36ce09b,SRAM read clock leaf third buffer and stage chosen on the routed arrivals in the flow; stages up to routing of 6eae644; SIGNOFF PASS with 29 checks and --record (runs/sram_read_clock_rebuild.rst)
sram_read_clock_top,ratsnake_xpic,signed off,0.078,0.000,0.098,0,0,363403,36ce09b,top from synthesis on the tuned partition; partition input diodes beside their pins; last ECO pass; SIGNOFF PASS with 30 checks and --record; R10 met; flat timing met (hold +0.039 ns); strict antenna PASS; skew 1.279 ns MISS; trunks 13 of 202 and 24 of 289 MISS (runs/sram_read_clock_rebuild.rst)
