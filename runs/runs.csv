run,level,stage,cells,cell_area_um2,utilization,slvt_share,spare_share,wns_ps,tns_ps,hold_ps,overflow,drc
lane_first,marshal_lane,3_3_place,61181,7952,0.490,0.092,0.0235,-11.1,-15.7,-12.2,0,
packer_case_analysis,marshal_packer,3_3_place,30084,,0.442,0.159,0.0245,-954.8,-54577.0,-9.7,,
packer_scan_enable_free,marshal_packer,3_3_place,32343,4955,0.452,0.163,0.0233,-157.0,-62755.4,-0.2,0,
packer_place,marshal_packer,2_floorplan,29837,4626,0.433,0.208,0.0000,-6156.3,,-14.6,,
packer_place,marshal_packer,3_1_gplace,31808,4897,0.448,0.135,0.0232,-145.7,-9612.2,-4.4,,
packer_place,marshal_packer,3_2_repair,32354,4946,0.451,0.162,0.0230,-42.4,-368.2,-4.4,,
packer_place,marshal_packer,3_3_place,32382,4948,0.451,0.162,0.0229,-42.3,-374.9,-4.4,0,
lane_place,marshal_lane,2_floorplan,54585,7254,0.462,0.113,0.0000,-5223.4,,-14.6,,
lane_place,marshal_lane,3_1_gplace,60010,7817,0.485,0.049,0.0239,-192.2,-39562.1,-7.6,,
lane_place,marshal_lane,3_2_repair,60237,7846,0.486,0.097,0.0238,-55.8,-8098.3,-7.6,,
lane_place,marshal_lane,3_3_place,60356,7860,0.486,0.129,0.0238,-34.5,-1183.8,-7.5,0,
top_first,marshal_top,3_3_place,9747,1388,0.677,0.037,0.2491,-36.8,-36.8,2.6,,
top_place,marshal_top,2_floorplan,5619,893,0.674,0.097,0.0000,-181.7,-1175.9,-14.3,,
top_place,marshal_top,3_1_gplace,7513,1074,0.675,0.047,0.0732,-1770.2,-39871.6,-1.7,,
top_place,marshal_top,3_2_repair,7808,1125,0.675,0.052,0.0699,10.8,0.0,-1.7,,
top_place,marshal_top,3_3_place,7808,1125,0.675,0.052,0.0699,7.2,0.0,-1.7,0,
packer_route_lvt_tree,marshal_packer,4_cts,41992,5798,0.498,0.135,0.0196,-54.0,-2675.3,-74.4,,
packer_route,marshal_packer,4_cts,41323,5749,0.496,0.157,0.0197,-46.9,-823.8,-57.6,,
packer_route,marshal_packer,5_1_grt,41794,5792,,,,-61.3,-455.2,-47.4,0,
lane_route,marshal_lane,4_cts,64724,8291,0.504,0.168,0.0226,-65.0,-3165.7,-34.5,,
lane_route,marshal_lane,5_1_grt,64940,8310,,,,-76.1,-6751.4,-41.4,0,
packer_route,marshal_packer,5_2_route,,,,,,,,,,11806
outline_aspect,marshal_lane,3_3_place,59401,7777,0.497,0.115,0.0232,-8.2,-26.3,-7.8,,
outline_aspect,marshal_packer,3_3_place,32582,4967,0.475,0.160,0.0229,-37.0,-360.6,-4.3,,
outline_aspect,marshal_top,3_3_place,7704,1115,0.688,0.051,0.0640,10.2,0.0,-2.4,,
partition_route,marshal_lane,4_cts,62494,8124,0.512,0.163,0.0222,-53.5,-1461.2,-0.5,,
partition_route,marshal_lane,5_1_grt,62762,8149,0.513,0.181,0.0221,-73.9,-5433.0,8.0,0,
partition_route,marshal_lane,6_final,62762,8149,0.513,0.181,0.0221,-45.9,-1371.4,-3.9,0,0
partition_route,marshal_packer,4_cts,39545,5629,0.514,0.164,0.0202,-47.4,-1428.6,3.5,,
partition_route,marshal_packer,5_1_grt,40382,5692,0.518,0.164,0.0199,-41.8,-2514.0,2.4,0,
partition_route,marshal_packer,6_final,40382,5692,0.518,0.164,0.0199,-43.4,-1573.9,2.4,0,0
top_route,marshal_top,3_3_place,7707,1130,0.687,0.062,0.0464,13.4,0.0,-2.3,,
top_route,marshal_top,4_cts,10517,1437,0.689,0.095,0.0365,-163.5,-3411.1,-164.8,,
top_route,marshal_top,5_1_grt,,,,,,,,,37041,
top_route,marshal_top,5_2_route,10517,1437,0.689,0.095,0.0365,-178.2,-4028.4,-172.5,230,0
second_pass,marshal_lane,3_3_place,59401,7777,0.497,0.115,0.0232,-8.2,-26.3,-7.8,,
second_pass,marshal_lane,4_cts,62563,8129,0.512,0.163,0.0222,-53.5,-1461.2,-0.5,,
second_pass,marshal_lane,5_1_grt,62750,8147,0.513,0.187,0.0221,-73.9,-4686.0,8.0,0,
second_pass,marshal_lane,6_final,62750,8147,0.513,0.187,0.0221,-46.4,-1213.4,-3.5,0,0
second_pass,marshal_packer,3_3_place,32582,4967,0.475,0.160,0.0229,-37.0,-360.6,-1.9,,
second_pass,marshal_packer,4_cts,39579,5631,0.514,0.164,0.0202,-47.4,-1428.6,5.3,,
second_pass,marshal_packer,5_1_grt,40377,5691,0.517,0.163,0.0199,-40.9,-2654.0,0.9,0,
second_pass,marshal_packer,6_final,40377,5691,0.517,0.163,0.0199,-67.8,-5115.8,3.9,0,0
second_pass,marshal_top,3_3_place,7645,1119,0.687,0.061,0.0469,18.8,0.0,-2.4,,
second_pass,marshal_top,4_cts,10722,1501,0.689,0.118,0.0349,-88.2,-1370.0,-21.1,,
second_pass,marshal_top,5_1_grt,10722,1501,0.689,0.118,0.0349,-293.5,-7505.9,-116.8,251,
second_pass,marshal_top,6_final,10722,1501,0.689,0.118,0.0349,-68.3,-1177.8,-77.8,251,0
narrow_place,marshal_lane,3_3_place,61268,7990,0.506,0.110,0.0226,-4.6,-9.8,-7.3,,
narrow_route,marshal_lane,1_synth,55421,,,,,,,,,
narrow_route,marshal_lane,3_3_place,,,,,,-4.6,,,,
narrow_route,marshal_lane,4_cts,,,,,,-6.8,,,,
narrow_route,marshal_lane,5_1_grt,,,,,,-37.4,,,,
narrow_route,marshal_lane,6_final,64902,,0.523,0.141,0.0215,-12.6,,-2.7,,0
third_pass,marshal_lane,3_3_place,62042,8069.9,0.510,0.111,0.0223,-20.5,-311.6,-7.3,,
third_pass,marshal_lane,4_cts,65192,8419.5,0.524,0.129,0.0214,-23.6,-443.7,6.3,,
third_pass,marshal_lane,5_1_grt,65858,8519.5,0.528,0.144,0.0212,-45.4,-3264.3,8.0,0,
third_pass,marshal_lane,6_final,65858,8519.5,0.528,0.144,0.0212,-21.8,-545.2,-2.0,0,0
third_pass,marshal_packer,3_3_place,33303,5031.4,0.479,0.160,0.0266,-37.0,-360.4,-1.9,,
third_pass,marshal_packer,4_cts,40225,5690.0,0.517,0.162,0.0235,-47.2,-1552.3,4.4,,
third_pass,marshal_packer,5_1_grt,41186,5779.2,0.523,0.163,0.0231,-48.8,-2779.7,2.1,0,
third_pass,marshal_packer,6_final,41186,5779.2,0.523,0.163,0.0231,-32.8,-979.8,2.3,0,0
third_pass,marshal_top,3_3_place,7932,1164.7,0.687,0.060,0.0450,4.0,0.0,-2.4,,
third_pass,marshal_top,4_cts,11237,1583.2,0.690,0.119,0.0331,-99.7,-1191.6,-22.9,,
third_pass,marshal_top,5_1_grt,11237,1583.2,0.690,0.119,0.0331,-933.4,-3539.3,-122.4,298,
third_pass,marshal_top,6_final,11237,1583.2,0.690,0.119,0.0331,-188.9,-2532.8,-104.9,298,0
third_pass_slew,marshal_top,3_3_place,8237,1241.5,0.688,0.058,0.0422,3.7,0.0,-2.4,,
third_pass_slew,marshal_top,4_cts,11361,1646.9,0.690,0.120,0.0318,-99.5,-992.7,-21.4,,
third_pass_slew,marshal_top,5_1_grt,11361,1646.9,0.690,0.120,0.0318,-105.5,-6065.1,-124.4,256,
third_pass_slew,marshal_top,6_final,11361,1646.9,0.690,0.120,0.0318,-110.9,-3527.4,-93.8,256,0
third_pass_eco,marshal_top,5_3_eco,12008,1694.3,0.690,0.113,0.0309,-110.7,-3641.1,-69.5,,0
packer_scan_baseline,marshal_packer,4_cts,39925,5657.2,0.515,0.164,0.0236,-41.8,-291.6,5.6,,
packer_scan_restitch,marshal_packer,4_cts,36514,5409.3,0.501,0.180,0.0247,-42.0,-440.1,5.6,,
fourth_lane_grown,marshal_lane,6_final,63719,8393.3,0.513,0.141,0.0215,-10.2,-28.2,5.0,,
top_trial_cugr,marshal_top,5_1_grt,9485,1389.2,0.690,0.073,0.0303,-173.0,-3964.7,-5.3,189,
top_trial_fastroute,marshal_top,5_1_grt,10153,1468.5,0.690,0.079,0.0286,-138.1,-1075.9,7.1,0,
fourth_lane,marshal_lane,6_final,63545,8375.8,0.522,0.141,0.0215,-54.8,-1278.5,6.0,,0
fourth_packer_restitch_bad,marshal_packer,6_final,37419,5484.0,0.505,0.180,0.0244,-35.3,-294.4,-0.4,,0
fourth_top,marshal_top,5_2_route,9632,1415.9,0.689,0.084,0.0292,-144.6,-2673.1,-19.6,0,
fourth_packer,marshal_packer,6_final,37482,5488.6,0.506,0.180,0.0243,-25.7,-456.7,-5.5,,0
fourth_top_final,marshal_top,6_final,9938,1438.2,0.689,0.081,0.0287,-138.4,-2732.8,2.7,0,0
fifth_lane_balance_trial,marshal_lane,4_cts,62694,8265.7,0.518,0.116,0.0218,-31.8,-529.3,6.6,,
fifth_packer_latest,marshal_packer,5_1_grt,37596,5503.8,0.507,0.178,0.0243,-34.6,-8360.7,1.0,0,
fifth_top_resistance_trial,marshal_top,5_1_grt,9688,1449.4,0.689,0.097,0.0285,-28.1,-51.4,8.0,0,
fifth_top_reach_trial,marshal_top,4_cts,9334,1369.4,0.689,0.082,0.0302,-96.8,-273.1,6.5,,
fifth_top_reach_trial,marshal_top,5_1_grt,9605,1416.7,0.689,0.080,0.0292,0.2,0.0,8.0,0,
fifth_top_eco_trial,marshal_top,5_3_eco,10092,1449.8,0.689,0.081,0.0285,-40.6,-41.6,8.0,,
fifth_top_spare_target_trial,marshal_top,4_cts,9386,1373.8,0.689,0.082,0.0301,-98.9,-288.4,6.6,,
fifth_top_spare_target_trial,marshal_top,5_1_grt,9631,1419.5,0.689,0.081,0.0291,-2.7,-2.7,8.0,0,
fifth_lane,marshal_lane,4_cts,62665,8254.4,0.517,0.099,0.0218,3.9,0.0,6.6,,
fifth_lane,marshal_lane,5_1_grt,63293,8350.8,0.521,0.107,0.0216,-16.8,-367.2,8.0,0,
fifth_lane,marshal_lane,5_2_route,63293,8350.8,0.521,0.107,0.0216,-9.9,-174.6,-2.3,,0
fifth_lane_eco_ports,marshal_lane,6_final,63401,8358.7,0.521,0.106,0.0216,-17.4,-327.1,-35.0,,0
fifth_packer,marshal_packer,4_cts,37178,5447.8,0.503,0.177,0.0245,-8.2,-296.8,1.8,,
fifth_packer,marshal_packer,5_1_grt,37717,5508.1,0.507,0.187,0.0243,-8.2,-25.2,0.5,0,
fifth_packer,marshal_packer,6_final,37717,5508.1,0.507,0.187,0.0243,-10.6,-57.4,-3.8,,0
a1_lane_eco,marshal_lane,6_final,63545,8375.8,0.522,0.141,0.0215,-54.8,-1278.5,6.0,,0
fifth_lane,marshal_lane,6_final,63403,8358.9,0.521,0.106,0.0216,-10.2,-178.7,6.8,,0
fifth_top,marshal_top,4_cts,9314,1371.6,0.689,0.082,0.0309,-124.2,-466.2,6.4,,
fifth_top,marshal_top,5_1_grt,9552,1415.7,0.689,0.080,0.0299,-16.7,-16.7,8.1,0,
fifth_top,marshal_top,5_2_route,9552,1415.7,0.689,0.080,0.0299,-40.9,-248.9,-20.0,,0
fifth_top_eco_electrical,marshal_top,6_final,10008,1449.4,0.689,0.078,0.0293,-353.8,-7697.0,1.4,,0
fifth_top,marshal_top,6_final,9870,1438.9,0.689,0.077,0.0295,-31.0,-206.8,1.2,,0
sixth_lane,marshal_lane,4_cts,62764,8264.9,0.518,0.100,0.0218,3.4,0.0,6.6,0,
sixth_packer,marshal_packer,4_cts,37624,5481.9,0.505,0.175,0.0244,-9.2,-693.6,0.6,0,
sixth_lane,marshal_lane,5_1_grt,63368,8358.5,0.521,0.109,0.0216,-5.9,-50.1,8.0,0,
sixth_packer,marshal_packer,5_1_grt,38181,5541.4,0.509,0.181,0.0241,-6.5,-55.9,-1.6,0,
sixth_lane,marshal_lane,5_2_route,63368,8358.5,0.521,0.109,0.0216,-2.7,-2.7,2.2,0,
sixth_packer,marshal_packer,5_2_route,38181,5541.4,0.509,0.181,0.0241,-17.4,-139.8,-17.8,0,
sixth_lane_eco_electrical,marshal_lane,5_3_eco,63485,8367.3,0.522,0.111,0.0215,-24.9,-162.9,4.8,0,
sixth_lane_eco_electrical,marshal_lane,5_4_vt,63485,8367.3,0.522,0.111,0.0215,-20.0,-123.5,4.8,0,
sixth_packer_margin5,marshal_packer,5_4_vt,38231,5545.3,0.509,0.188,0.0241,5.0,0.0,3.8,0,
sixth_top_m6_trial,marshal_top,5_1_grt,9821,1453.0,0.689,0.087,0.0289,-53.4,-130.8,8.0,0,
sixth_top_band_trial,marshal_top,5_1_grt,9757,1443.4,0.689,0.088,0.0300,-74.3,-217.2,8.0,0,
sixth_top_window25_trial,marshal_top,5_1_grt,9875,1466.6,0.689,0.096,0.0295,-74.2,-202.7,8.0,0,
sixth_top,marshal_top,4_cts,9496,1376.4,0.689,0.073,0.0317,-235.9,-1398.0,7.3,0,
sixth_top,marshal_top,5_1_grt,9634,1404.1,0.689,0.073,0.0311,-77.1,-200.7,8.1,0,
sixth_top,marshal_top,5_2_route,9634,1404.1,0.689,0.073,0.0311,-103.3,-609.3,-0.5,0,
sixth_top_eco_first,marshal_top,5_3_eco,9653,1404.6,0.689,0.091,0.0311,-96.0,-239.4,7.5,0,
sixth_lane,marshal_lane,5_3_eco,63476,8366.4,0.522,0.110,0.0216,1.9,0.0,4.4,0,
sixth_packer,marshal_packer,5_3_eco,38231,5545.3,0.509,0.187,0.0241,3.7,0.0,3.8,0,
sixth_top,marshal_top,5_3_eco,9661,1406.3,0.689,0.091,0.0310,-79.5,-203.0,6.5,0,
sixth_lane,marshal_lane,5_4_vt,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
sixth_packer,marshal_packer,5_4_vt,38231,5545.3,0.509,0.196,0.0241,10.4,0.0,3.8,0,
sixth_top,marshal_top,5_4_vt,9661,1406.3,0.689,0.091,0.0310,-79.5,-203.0,6.5,0,
sixth_lane,marshal_lane,6_final,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
sixth_packer,marshal_packer,6_final,38231,5545.3,0.509,0.196,0.0241,10.4,0.0,3.8,0,
sixth_top,marshal_top,6_final,9661,1406.3,0.689,0.091,0.0310,-79.5,-203.0,6.5,0,
seventh_top,marshal_top,3_3_place,8098,1217.9,0.688,0.077,0.0352,15.6,0.0,-2.5,0,
seventh_top,marshal_top,4_cts,9381,1377.2,0.689,0.093,0.0312,-6.3,-10.0,7.2,0,
seventh_top,marshal_top,5_1_grt,9484,1404.4,0.689,0.092,0.0306,1.0,0.0,8.1,0,
seventh_top,marshal_top,5_2_route,9484,1404.4,0.689,0.092,0.0306,-18.7,-39.2,-4.8,0,
seventh_top,marshal_top,5_3_eco,9505,1405.3,0.689,0.096,0.0305,9.3,0.0,5.1,0,
seventh_top,marshal_top,5_4_vt,9505,1405.3,0.689,0.096,0.0305,9.3,0.0,-7.1,0,
seventh_top,marshal_top,6_final,9505,1405.3,0.689,0.096,0.0305,9.3,0.0,-7.1,0,
eighth_lane,marshal_lane,3_3_place,59622,7913.6,0.503,0.086,0.0228,2.8,0.0,-7.4,0,
eighth_lane,marshal_lane,4_cts,62764,8264.9,0.518,0.100,0.0218,3.4,0.0,6.6,0,
eighth_lane,marshal_lane,5_1_grt,63368,8358.5,0.521,0.109,0.0216,-5.9,-50.1,8.0,0,
eighth_lane,marshal_lane,5_2_route,63368,8358.5,0.521,0.109,0.0216,-2.7,-2.7,2.2,0,
eighth_lane,marshal_lane,5_3_eco,63476,8366.4,0.522,0.110,0.0216,1.9,0.0,4.4,0,
eighth_lane,marshal_lane,5_4_vt,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
eighth_lane,marshal_lane,6_final,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
eighth_packer,marshal_packer,3_3_place,33211,5005.9,0.477,0.158,0.0267,4.7,0.0,-2.5,0,
eighth_packer,marshal_packer,4_cts,36253,5379.9,0.499,0.181,0.0248,-2.4,-7.3,-20.9,0,
eighth_packer,marshal_packer,5_1_grt,36996,5454.4,0.504,0.190,0.0245,-16.8,-428.4,-7.9,0,
eighth_packer,marshal_packer,5_2_route,36996,5454.4,0.504,0.190,0.0245,-28.2,-728.6,-7.6,0,
eighth_packer,marshal_packer,5_3_eco,37115,5463.4,0.504,0.217,0.0245,-13.3,-80.4,4.0,0,
eighth_packer,marshal_packer,5_4_vt,37115,5463.4,0.504,0.219,0.0245,-13.2,-46.8,4.0,0,
eighth_packer,marshal_packer,6_final,37115,5463.4,0.504,0.219,0.0245,-13.2,-46.8,4.0,0,
eighth_top,marshal_top,3_3_place,8064,1212.3,0.688,0.076,0.0351,10.9,0.0,-7.8,0,
eighth_top,marshal_top,4_cts,9386,1380.8,0.689,0.094,0.0308,-4.0,-12.4,6.1,0,
eighth_top,marshal_top,5_1_grt,9533,1407.7,0.689,0.093,0.0302,3.8,0.0,8.3,0,
eighth_top,marshal_top,5_2_route,9533,1407.7,0.689,0.093,0.0302,-50.2,-1023.1,-3.0,0,
eighth_top,marshal_top,5_3_eco,9592,1415.5,0.689,0.107,0.0301,19.3,0.0,8.0,0,
eighth_top,marshal_top,5_4_vt,9592,1415.5,0.689,0.107,0.0301,19.3,0.0,8.0,0,
eighth_top,marshal_top,6_final,9592,1415.5,0.689,0.107,0.0301,19.3,0.0,8.0,0,
eighth_packer_launch2_trial,marshal_packer,4_cts,37624,5481.9,0.505,0.175,0.0244,-9.2,-693.6,0.6,0,
eighth_packer_launch1_trial,marshal_packer,4_cts,36596,5405.9,0.501,0.182,0.0247,-2.4,-8.5,-10.7,0,
eighth_packer_no_electrical_trial,marshal_packer,5_3_eco,37107,5462.5,0.504,0.217,0.0245,-10.5,-32.0,2.7,0,
eighth_packer_no_electrical_trial,marshal_packer,5_4_vt,37107,5462.5,0.504,0.218,0.0245,-10.5,-32.1,2.7,0,
eighth_packer_unsized_eco,marshal_packer,5_3_eco,37115,5463.1,0.504,0.218,0.0245,-59.1,-1937.4,4.7,0,
ninth_packer,marshal_packer,3_3_place,33211,5005.9,0.477,0.158,0.0267,4.7,0.0,-2.5,0,
ninth_packer,marshal_packer,4_cts,36076,5367.4,0.499,0.182,0.0249,-1.5,-3.5,-21.9,0,
ninth_packer,marshal_packer,5_1_grt,36806,5437.0,0.503,0.181,0.0246,-15.9,-120.1,-14.4,0,
ninth_packer,marshal_packer,5_2_route,36806,5437.0,0.503,0.181,0.0246,-17.0,-281.6,-11.9,0,
ninth_packer,marshal_packer,5_3_eco,36982,5450.0,0.503,0.211,0.0245,2.6,0.0,2.8,0,
ninth_packer,marshal_packer,5_4_vt,36982,5450.0,0.503,0.212,0.0245,2.6,0.0,2.8,0,
ninth_packer,marshal_packer,6_final,36982,5450.0,0.503,0.212,0.0245,2.6,0.0,2.8,0,
ninth_top,marshal_top,3_3_place,7951,1199.9,0.688,0.078,0.0358,11.0,0.0,-19.5,0,
ninth_top,marshal_top,4_cts,9339,1366.9,0.689,0.092,0.0314,-12.4,-33.0,6.2,0,
ninth_top,marshal_top,5_1_grt,9569,1401.5,0.689,0.091,0.0306,9.7,0.0,8.0,0,
ninth_top,marshal_top,5_2_route,9569,1401.5,0.689,0.091,0.0306,-17.5,-91.3,-16.8,0,
ninth_top,marshal_top,5_3_eco,9597,1402.4,0.689,0.096,0.0306,9.7,0.0,5.8,0,
ninth_top,marshal_top,5_4_vt,9597,1402.4,0.689,0.096,0.0306,11.1,0.0,5.1,0,
ninth_top,marshal_top,6_final,9597,1402.4,0.689,0.096,0.0306,11.1,0.0,5.1,0,
tenth_lane,marshal_lane,5_1_grt,63368,8358.5,0.521,0.109,0.0216,-5.9,-50.1,8.0,0,
tenth_lane,marshal_lane,5_2_route,63368,8358.5,0.521,0.109,0.0216,-2.7,-2.7,2.2,0,
tenth_lane,marshal_lane,5_3_eco,63476,8366.4,0.522,0.110,0.0216,1.9,0.0,4.4,0,
tenth_lane,marshal_lane,5_4_vt,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
tenth_lane,marshal_lane,6_final,63476,8366.4,0.522,0.110,0.0216,7.4,0.0,4.4,0,
tenth_packer,marshal_packer,5_1_grt,36806,5437.0,0.503,0.181,0.0246,-15.9,-120.1,-14.4,0,
tenth_packer,marshal_packer,5_2_route,36806,5437.0,0.503,0.181,0.0246,-17.0,-281.6,-11.9,0,
tenth_packer,marshal_packer,5_3_eco,36982,5450.0,0.503,0.211,0.0245,2.6,0.0,2.8,0,
tenth_packer,marshal_packer,5_4_vt,36982,5450.0,0.503,0.212,0.0245,2.6,0.0,2.8,0,
tenth_packer,marshal_packer,6_final,36982,5450.0,0.503,0.212,0.0245,2.6,0.0,2.8,0,
tenth_top,marshal_top,5_1_grt,9569,1401.5,0.689,0.091,0.0306,9.7,0.0,8.0,0,
tenth_top,marshal_top,5_2_route,9569,1401.5,0.689,0.091,0.0306,-17.5,-91.3,-16.8,0,
tenth_top,marshal_top,5_3_eco,9597,1402.4,0.689,0.096,0.0306,9.7,0.0,5.8,0,
tenth_top,marshal_top,5_4_vt,9597,1402.4,0.689,0.096,0.0306,11.1,0.0,5.1,0,
tenth_top,marshal_top,6_final,9597,1402.4,0.689,0.096,0.0306,11.1,0.0,5.1,0,
eleventh_top_a1,marshal_top,6_final,9597,1402.4,0.689,0.096,0.0306,11.1,0.0,5.1,,0
eleventh_clean_packer,marshal_packer,6_final,36939,5448.1,0.503,0.205,0.0245,7.5,0.0,3.3,0,
eleventh_clean_top,marshal_top,6_final,9511,1416.9,0.689,0.118,0.0303,19.7,0.0,8.2,0,
twelfth_clean_lane,marshal_lane,6_final,63528,8369.0,0.522,0.109,0.0215,5.3,0.0,5.9,0,
twelfth_clean_packer,marshal_packer,6_final,36808,5438.3,0.503,0.211,0.0246,5.2,0.0,2.3,0,
twelfth_clean_top,marshal_top,6_final,9610,1423.9,0.689,0.106,0.0304,39.8,0.0,2.4,0,
twelfth_trial_top_feed,marshal_top,6_final,10097,1505.3,0.689,0.150,0.0295,34.8,0.0,7.6,,
thirteenth_packer,marshal_packer,5_3_eco_hold,37736,5506.0,0.507,0.206,0.0243,4.6,0.0,5.4,,
thirteenth_packer,marshal_packer,5_3_eco,37736,5506.0,0.507,0.206,0.0243,-0.4,-0.4,2.8,0,
thirteenth_clean_lane,marshal_lane,6_final,63528,8369.0,0.522,0.109,0.0215,5.3,0.0,5.9,0,
thirteenth_clean_packer,marshal_packer,6_final,37736,5506.0,0.507,0.207,0.0243,4.8,0.0,5.0,0,
thirteenth_clean_top,marshal_top,6_final,9626,1419.3,0.689,0.104,0.0305,32.5,0.0,6.6,0,
