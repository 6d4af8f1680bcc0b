run,date,commit,outline,stage,wns_func_ss_ns,tns_ns,hold_ff_ns,overflow,drc,cell_area_um2
001_first_synthesis,2026-12-20,f8a1f8d,none,synthesis (fan-out estimate),-1.578,-204.672,,,,271909
002_short_outline_tightened (18 iterations),2026-12-20,aab6928,short,3_place and trial global route,,,,0,,
002_short_outline_tightened (20 iterations),2026-12-20,f8a1f8d,short,3_place and trial global route,,,,403,,
003_short_outline_rb1_mirrored,2026-12-20,f8a1f8d,short,3_place and trial global route,+0.255,,,0,,
003_short_outline_rb1_mirrored,2026-12-20,f8a1f8d,base,3_place and trial global route,-0.231,,,0,,
004_clock_tree_first,2026-12-20,aab6928,base,4_cts,+0.370,0.000,+0.050,,,376817
005_clock_tree_axi_balance,2026-12-20,aab6928,base,4_cts,+0.530,0.000,+0.050,,,377516
006_clock_tree_both_modes,2026-12-20,aab6928,base,4_cts,+0.559,0.000,+0.101,,,377779
007_route_antennas,2026-12-20,ee1481a,base,5_route (stopped on 47 antenna violations),,,,0,0,
008_port_buffers,2026-12-20,ee1481a,base,final (sign-off of slack electrical clocks),+1.229,0.000,+0.114,0,0,
009_route_layer_reserve (reserve 0.15),2026-12-20,ee1481a,base,5_eco,+0.977,0.000,+0.123,0,0,
009_route_layer_reserve (none),2026-12-20,ee1481a,base,5_eco,+1.076,0.000,+0.119,0,0,400218
010_signoff_partial,2026-12-20,ee1481a,base,final (sign-off of slack electrical clocks),+1.108,0.000,+0.113,0,0,400218
011_base_signoff_first,2026-12-20,05aaf28,base,final (full sign-off),+0.572,0.000,+0.122,0,19 (npc.2),378586
012_portable_settings (routes on tracks),2026-12-20,ca6e7f6,base,5_eco,+0.324,0.000,+0.102,0,0,
012_portable_settings (routes off tracks),2026-12-20,ca6e7f6,base,5_route,-1.913,,+0.127,0,0,
013_base_signoff_configured,2026-12-20,2da4235,base,final (full sign-off with the proposed settings),+0.561,0.000,+0.110,0,0,380027
014_read_buffers_and_route_repair (repair at global route),2026-12-20,8618abf,base,5_route (stopped on congestion),,,,419 edges,,
014_read_buffers_and_route_repair (read buffers kept),2026-12-20,8618abf,base,5_eco,+1.293,0.000,+0.103,0,0,
015_tie_nets,2026-12-20,8618abf,base,final (full sign-off stopped in drc and lvs),,,,0,,
016_base_signoff,2026-12-20,d1bfbde,base,final (full sign-off),+1.174,0.000,+0.116,0,0,380643
017_signoff_both_outlines,2026-12-20,827d7ed,base,final (full sign-off: PASS),+0.615,0.000,+0.115,0,0,378465
017_signoff_both_outlines,2026-12-20,827d7ed,short,final (full sign-off: frozen failed),+0.505,0.000,+0.104,0,0,377249
018_signoff_short_frozen_ports,2026-12-20,6f285c7,short,final (full sign-off: PASS),+0.504,0.000,+0.104,0,0,377249
019_signoff_read_buffers_fixed,2026-12-20,4c53930,base,final (full sign-off: PASS),+0.556,0.000,+0.112,0,0,377719
019_signoff_read_buffers_fixed,2026-12-20,4c53930,short,final (full sign-off: PASS),+0.631,0.000,+0.104,0,0,393066
020_outline_third_attempt (T2),2026-12-21,e698de2,base,final (flow extraction; outline of the trial),+0.990,0.000,+0.129,0,0,
020_outline_third_attempt (T2),2026-12-21,e698de2,short,final (flow extraction; outline of the trial),-0.851,,+0.124,0,0,
020_outline_third_attempt (U2),2026-12-21,110c035,base,final (full sign-off: FAIL electrical sdc goals; outline of the trial),,,,0,0,
021_signoff_new_outline,2026-12-21,f8e9044,base,final (full sign-off: PASS),+0.267,0.000,+0.125,0,0,379841
021_signoff_new_outline,2026-12-21,f8e9044,short,final (full sign-off: PASS),+1.028,0.000,+0.123,0,0,386512
022_release_1_0,2026-12-21,bce15b4,base,final (fresh clone; make signoff and --release: PASS),+0.267,0.000,+0.125,0,0,379841
022_release_1_0,2026-12-21,bce15b4,short,final (fresh clone; make signoff and --release: PASS),+1.028,0.000,+0.123,0,0,386512
023_base_layers_with_spares,2026-12-21,cb74416,base,final (full sign-off: PASS),+0.286,0.000,+0.093,0,0,381984
023_base_layers_with_spares,2026-12-21,cb74416,short,final (full sign-off: FAIL on ir and electrical),+0.472,0.000,+0.114,0,0,392837
024_eco_revision_1_1,2026-12-21,06ca01b,base_eco,final (full sign-off: FAIL on electrical),+0.286,0.000,+0.093,0,0,381984
025_base_layers_revised,2026-12-21,e72fceb,base,final (full sign-off: PASS),+0.222,0.000,+0.115,0,0,381925
026_eco_revision_1_1,2026-12-21,e72fceb,base_eco,final (full sign-off: PASS),+0.222,0.000,+0.115,0,0,381925
027_shorter_outline_mend,2026-12-21,4cb71fb,base_eco,final (full sign-off without the 1.1 netlist then size/equiv/gatesim/record: PASS),+0.222,0.000,+0.115,0,0,381925
027_shorter_outline_mend,2026-12-21,4cb71fb,short,final without the mend (slack and electrical: FAIL on electrical),+0.031,0.000,+0.117,,,
027_shorter_outline_mend,2026-12-21,5cce841,short,final after the mend (slack and electrical: FAIL on slack and electrical),-0.025,-0.036,+0.117,,,
027_shorter_outline_mend,2026-12-21,f2eafd9,base_eco,final (full sign-off with --release: PASS),+0.222,0.000,+0.115,0,0,381925
028_shorter_outline_trim,2026-12-22,6221c09,short,final after the trim stage (slack and electrical: FAIL on electrical),+0.024,0.000,+0.117,,,
028_shorter_outline_trim,2026-12-22,53b4d54,short,trim try 3 not committed (slack and electrical: FAIL on electrical),+0.055,0.000,+0.117,,,
028_shorter_outline_trim,2026-12-22,53b4d54,short,trim try 4 not committed (slack and electrical: FAIL on electrical),+0.044,0.000,+0.122,,,
028_shorter_outline_trim,2026-12-22,53b4d54,short,trim try 5 not committed (slack and electrical: FAIL on electrical),+0.136,0.000,+0.118,,,
028_shorter_outline_trim,2026-12-22,2099729,short,final after the trim stage (slack and electrical: PASS),+0.054,0.000,+0.117,,,
028_shorter_outline_trim,2026-12-22,53da2f3,short,final (full sign-off with --record: PASS),+0.054,0.000,+0.117,0,0,399851
029_shorter_outline_eco_blocked,2026-12-22,102ff11,short,ECO route of the 1.1 patch (6 opens after 4 closing rounds; not judged),,,,,,
029_shorter_outline_eco_blocked,2026-12-22,102ff11,short,base layers final-layout check (utilization 49.71% of the free area with taps: FAIL),,,,,,
029_shorter_outline_eco_blocked,2026-12-22,102ff11,base,ECO layout with the revised bench (full sign-off with --record: PASS),+0.222,0.000,+0.115,0,0,381930
030_shorter_outline_patch_lanes,2026-12-22,6f98c51,short,tree stage with buffer pass (trial of the stage alone; not judged),+0.245,,,,,
030_shorter_outline_patch_lanes,2026-12-22,6f98c51,short,base layers with patch lanes (full sign-off with --record: PASS),+0.347,0.000,+0.058,0,0,384484
030_shorter_outline_patch_lanes,2026-12-22,6f98c51,short,ECO layout (full sign-off with --record: PASS),+0.347,0.000,+0.053,0,0,384484
031_release_1_1,2026-12-22,a76fae5,base,release run from a fresh clone (make -j2 signoff: PASS),+0.222,0.000,+0.115,0,0,381930
031_release_1_1,2026-12-22,a76fae5,short,release run from a fresh clone (make -j2 signoff: PASS),+0.347,0.000,+0.053,0,0,384484
032_power_analysis,2026-12-22,8730958,base,release 1.1 ECO layout (signoff --only power: 129.49 mW),,,,,,
032_power_analysis,2026-12-22,8730958,short,release 1.1 ECO layout (signoff --only power: 130.50 mW),,,,,,
033_revision_1_2,2026-12-22,f811e16,base,revision 1.2 layout (full sign-off with --release: PASS; 113.37 mW),+0.775,0.000,+0.114,0,0,391932
033_revision_1_2,2026-12-22,f811e16,short,revision 1.2 layout (full sign-off with --release: PASS; 113.53 mW),+0.250,0.000,+0.045,1,0,387996
034_release_1_2,2026-12-22,f811e16,base,release run from a fresh clone (make -j2 signoff: PASS),+0.775,0.000,+0.114,0,0,391932
034_release_1_2,2026-12-22,f811e16,short,release run from a fresh clone (make -j2 signoff: PASS),+0.250,0.000,+0.045,1,0,387996
035_revision_1_3,2026-12-23,5a0509f,base,revision 1.3 layout (full sign-off with --release: PASS; 112.07 mW),+0.268,0.000,+0.114,0,0,378568
035_revision_1_3,2026-12-23,5a0509f,short,revision 1.3 layout (full sign-off with --release: PASS; 114.15 mW),+0.273,0.000,+0.116,11,0,389540
036_release_1_3,2026-12-23,6f77423,base,release run from a fresh clone (make -j2 signoff: PASS),+0.268,0.000,+0.114,0,0,378568
036_release_1_3,2026-12-23,6f77423,short,release run from a fresh clone (make -j2 signoff: PASS),+0.273,0.000,+0.116,11,0,389540
