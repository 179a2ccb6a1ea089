date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,density,record
2026-12-25,kc_bank,synth,16.8,0.0,,,,694.7,3970,,2026-12-25-kc_bank-place.rst
2026-12-25,kc_slice,synth,,,,,,735.3,4828,,2026-12-25-kc_bank-place.rst
2026-12-25,kc_bank,floorplan,,,,,,828.5,5440,0.462,2026-12-25-kc_bank-place.rst
2026-12-25,kc_bank,gplace,-6.7,-11.3,-8.8,,,842.8,5563,0.470,2026-12-25-kc_bank-place.rst
2026-12-25,kc_bank,place,62.5,0.0,16.6,,,878.1,6090,0.489,2026-12-25-kc_bank-place.rst
2026-12-25,kc_lookup,synth,3.0,,,,,894.5,5197,,2026-12-25-kc_lookup-place.rst
2026-12-25,kc_lookup,floorplan,,,,,,1085.9,5993,0.490,2026-12-25-kc_lookup-place.rst
2026-12-25,kc_lookup,gplace,-14.7,-37.5,-11.0,,,1111.7,6271,0.502,2026-12-25-kc_lookup-place.rst
2026-12-25,kc_lookup,place,46.5,0.0,18.2,,,1195.5,7329,0.539,2026-12-25-kc_lookup-place.rst
2026-12-25,kc_slice,synth,5.0,,,,,735.2,4860,,2026-12-25-kc_slice-place.rst
2026-12-25,kc_slice,floorplan,,,,,,941.9,8013,0.075,2026-12-25-kc_slice-place.rst
2026-12-25,kc_slice,gplace,-788.3,-10914.3,-8.5,,,1191.6,10618,0.095,2026-12-25-kc_slice-place.rst
2026-12-25,kc_slice,place,71.9,0.0,24.7,,,1224.5,10740,0.098,2026-12-25-kc_slice-place.rst
2026-12-25,kc_bank,floorplan,,,,,,833.6,5616,0.276,2026-12-25-kc_bank-height.rst
2026-12-25,kc_bank,gplace,-6.4,-10.5,-9.5,,,848.0,5743,0.281,2026-12-25-kc_bank-height.rst
2026-12-25,kc_bank,place,59.7,0.0,17.1,,,881.6,6262,0.292,2026-12-25-kc_bank-height.rst
2026-12-25,kc_bank,route,13.5,0.0,6.7,0,420,982.6,7487,0.326,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,final,15.8,0.0,8.6,0,0,977.7,7322,0.324,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,final,53.1,0.0,12.6,0,0,947.7,6962,0.314,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,synth,9,,,,,,3954,,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,floorplan,,,,,,830.7,5600,0.275,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,gplace,68.0,0.0,-9.2,,,841.9,5692,0.279,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,place,76.6,0.0,16.9,,,882.5,6252,0.292,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,cts,24.2,0.0,15.0,,,950.5,7087,0.315,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,route,33.0,0.0,13.9,0,0,957.4,7139,0.317,2026-12-25-kc_bank-final.rst
2026-12-25,kc_bank,final,33.0,0.0,13.9,0,0,957.4,7139,0.317,2026-12-25-kc_bank-final.rst
2026-12-25,kc_lookup,synth,3,,,,,891.9,5161,,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,floorplan,,,,,,1083.3,5957,0.490,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,gplace,-22.0,-107.8,-8.8,,,1108.6,6173,0.501,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,place,51.1,0.0,17.1,,,1188.8,7243,0.538,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,cts,29.9,0.0,5.8,,,1331.4,8815,0.602,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,route,41.3,0.0,10.9,0,0,1387.8,9550,0.628,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_lookup,final,41.3,0.0,10.9,0,0,1387.8,9550,0.628,2026-12-25-kc_lookup-final.rst
2026-12-25,kc_slice,synth,,,,,,734.1,4732,,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,place,64.2,0.0,-21.2,,,1210.5,10339,0.097,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,cts,37.3,0.0,15.0,,,1266.9,10900,0.101,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,route,,,,450,,,,,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,route,52.9,0.0,13.4,0,0,1320.2,11788,0.105,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,final,52.9,0.0,13.4,0,0,1320.2,11788,0.105,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,signoff,0.9,,-63.8,,0,1243.9,8950,,2026-12-25-kc_slice-signoff.rst
2026-12-25,kc_slice,signoff,46.6,,12.5,,0,1228.2,8630,,2026-12-25-kc_slice-signoff.rst
2026-12-25,kc_slice,synth,,,,,,735.0,4773,,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,place,93.3,0.0,-21.0,,,1220.1,10454,0.097,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,cts,34.6,0.0,15.0,,,1277.8,11030,0.102,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,route,37.7,0.0,13.0,0,0,1371.2,12409,0.110,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,final,37.7,0.0,13.0,0,0,1371.2,12409,0.110,2026-12-25-kc_slice-route.rst
2026-12-25,kc_slice,signoff,38.2,,13.7,,0,1279.3,9251,,2026-12-25-kc_slice-signoff.rst
2026-12-25,kc_bank,signoff,36.4,0.0,13.8,0,0,909.4,5487,,2026-12-25-signoff-all-levels.rst
2026-12-25,kc_lookup,signoff,47.0,0.0,3.7,0,0,1351.7,8757,,2026-12-25-signoff-all-levels.rst
2026-12-25,kc_slice,signoff,38.2,0.0,13.7,0,0,1279.3,9251,,2026-12-25-signoff-all-levels.rst
2026-12-26,kc_bank,floorplan,,,,,,808.1,4826,0.445,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,gplace,26.6,0.0,-9.3,,,819.9,4919,0.451,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,place,101.1,0.0,16.9,,,857.2,5465,0.472,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,cts,24.8,0.0,15.0,,,929.8,6294,0.512,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,route,48.3,0.0,13.9,0,0,937.7,6374,0.516,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,floorplan,,,,,,1081.6,5878,0.504,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,gplace,-84.5,-618.2,-8.8,,,1107.4,6101,0.516,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,place,44.0,0.0,18.1,,,1195.6,7163,0.557,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,route,42.6,0.0,11.9,0,0,1407.9,9597,0.656,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,place,67.8,0.0,-21.0,,,1178.3,9794,0.105,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,floorplan,,,,,,808.0,4822,0.460,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,gplace,-4.1,-4.1,-8.8,,,821.4,4933,0.467,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,place,100.9,0.0,17.2,,,857.2,5453,0.488,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,cts,26.6,0.0,15.0,,,934.0,6370,0.531,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,route,50.4,0.0,13.6,0,0,937.6,6411,0.533,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank,final,50.4,0.0,13.6,0,0,937.6,6411,0.533,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,floorplan,,,,,,1081.5,5874,0.500,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,gplace,-41.4,-251.1,-8.8,,,1107.5,6114,0.512,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,place,46.1,0.0,16.5,,,1186.8,7182,0.549,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,cts,27.9,0.0,9.2,,,1326.2,8736,0.613,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,route,38.0,0.0,12.0,0,0,1392.7,9512,0.644,2026-12-26-floorplan-outline.rst
2026-12-26,kc_lookup,final,38.0,0.0,12.0,0,0,1392.7,9512,0.644,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,floorplan,,,,,,931.3,7573,0.083,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,gplace,-351.9,-18415.7,-38.7,,,1158.4,9882,0.104,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,place,71.6,0.0,-22.1,,,1189.0,9865,0.106,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,cts,44.3,0.0,15.1,,,1236.0,10353,0.110,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,route,63.9,0.0,13.8,0,0,1312.5,11210,0.117,2026-12-26-floorplan-outline.rst
2026-12-26,kc_slice,final,64.8,0.0,13.8,0,0,1312.5,11210,0.117,2026-12-26-floorplan-outline.rst
2026-12-26,kc_bank_eco1,final,49.4,0.0,13.6,,0,941.4,6435,0.535,2026-12-26-signoff-both-revisions.rst
2026-12-26,kc_slice_eco12,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-signoff-both-revisions.rst
2026-12-26,kc_slice_eco2,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-signoff-both-revisions.rst
2026-12-26,kc_bank,final,50.4,0.0,13.6,,0,937.6,6411,0.533,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_lookup,final,38.0,0.0,12.0,,0,1392.7,9512,0.644,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_slice,final,64.8,0.0,13.8,,0,1312.5,11210,0.117,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_bank_eco1,final,49.4,0.0,13.6,,0,941.4,6435,0.535,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_slice_eco12,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_slice_eco2,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.0.1-signoff.rst
2026-12-26,kc_bank,drc_seed_1,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_2,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_3,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_4,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_5,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_6,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_7,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_8,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_9,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank,drc_seed_11,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_1,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_2,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_3,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_8,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_9,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_bank_eco1,drc_seed_11,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_1,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_2,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_3,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_4,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_5,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_6,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_7,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_8,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_9,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_10,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_23,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_25,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_27,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_36,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_37,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_41,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_45,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_47,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_49,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_55,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_57,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_62,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_64,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_78,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_84,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_85,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_89,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_93,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_96,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_105,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_106,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,drc_seed_117,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_1,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_2,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_3,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_4,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_5,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_6,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_7,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_8,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_9,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_10,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_23,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_25,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_27,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_36,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_37,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_41,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_45,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_47,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_49,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_55,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_57,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_62,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_64,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_78,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_84,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_85,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_89,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_93,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_96,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_105,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_106,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice_eco12,drc_seed_117,,,,,0,,,,2026-12-26-drc-windows.rst
2026-12-26,kc_slice,flat_timing_rerun,42.0,0.0,12.0,,,,,,2026-12-26-recheck-shared-parasitics.rst
2026-12-26,kc_slice,model_check_rerun,,,,,,,,,2026-12-26-recheck-shared-parasitics.rst
2026-12-26,kc_bank_g1300,synth,,,,,,700.2,4010,,2026-12-26-g1300-trial.rst
2026-12-26,kc_bank_g1300,place,100.0,0.0,13.8,,,862.5,5546,0.491,2026-12-26-g1300-trial.rst
2026-12-26,kc_bank_g1300,final,27.8,0.0,13.0,0,0,930.3,6296,0.529,2026-12-26-g1300-trial.rst
2026-12-26,kc_lookup_g1300,synth,,,,,,899.5,5218,,2026-12-26-g1300-trial.rst
2026-12-26,kc_lookup_g1300,place,77.5,0.0,14.1,,,1190.4,7212,0.550,2026-12-26-g1300-trial.rst
2026-12-26,kc_lookup_g1300,final,26.4,0.0,13.4,0,0,1418.9,9764,0.656,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,synth,,,,,,734.8,4779,,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,place,74.1,0.0,-21.0,,,1206.1,9855,0.108,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,final,42.9,0.0,10.7,0,0,1273.4,11083,0.114,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,place_release_pins,63.5,0.0,-21.2,,,1173.9,9819,0.105,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,final_release_pins,28.9,0.0,13.9,0,0,1271.2,11015,0.114,2026-12-26-g1300-trial.rst
2026-12-26,kc_bank,final,50.4,0.0,13.6,,0,937.6,6411,0.533,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_lookup,final,38.0,0.0,12.0,,0,1392.7,9512,0.644,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_slice,final,64.8,0.0,13.8,,0,1312.5,11210,0.117,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_bank_eco1,final,49.4,0.0,13.6,,0,941.4,6435,0.535,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_slice_eco12,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_slice_eco2,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_bank_g1300,final,27.8,0.0,13.0,,0,930.3,6296,0.529,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_lookup_g1300,final,26.4,0.0,13.4,,0,1418.9,9764,0.656,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_slice_g1300,final,28.9,0.0,13.9,,0,1271.2,11015,0.114,2026-12-26-release-1.1-signoff.rst
2026-12-26,kc_slice_g1300,drc_seed_1,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_2,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_3,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_4,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_5,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_6,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_7,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_8,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_9,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_10,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_23,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_25,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_27,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_36,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_37,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_41,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_45,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_1,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_2,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_3,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_4,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_5,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_6,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_47_disk_full,,,,,,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_49_disk_full,,,,,,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_6_disk_full,,,,,,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,signoff_dev,30.1,0.0,8.1,,0,905.0,6296,,2026-12-26-g1300-trial.rst
2026-12-26,kc_lookup_g1300,signoff_dev,35.6,0.0,12.3,,0,1398.5,9764,,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,signoff_dev_first_pins,44.0,0.0,10.8,,0,1191.7,11078,,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,signoff_dev_release_pins,32.0,0.0,14.3,,0,1189.6,11010,,2026-12-26-g1300-trial.rst
2026-12-26,kc_slice_g1300,signoff_42061b4_handoff_views_stopped,32.0,0.0,14.3,,0,1189.6,11010,,2026-12-26-release-1.1-signoff.rst
2026-12-27,kc_bank,final,50.4,0.0,13.6,,0,937.6,6411,0.533,2026-12-26-release-1.1.rst
2026-12-27,kc_lookup,final,38.0,0.0,12.0,,0,1392.7,9512,0.644,2026-12-26-release-1.1.rst
2026-12-27,kc_slice,final,64.8,0.0,13.8,,0,1312.5,11210,0.117,2026-12-26-release-1.1.rst
2026-12-27,kc_bank_eco1,final,49.4,0.0,13.6,,0,941.4,6435,0.535,2026-12-26-release-1.1.rst
2026-12-27,kc_slice_eco12,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.1.rst
2026-12-27,kc_slice_eco2,final,64.8,0.0,11.7,,0,1318.3,11256,0.118,2026-12-26-release-1.1.rst
2026-12-27,kc_bank_g1300,final,27.8,0.0,13.0,,0,930.3,6296,0.529,2026-12-26-release-1.1.rst
2026-12-27,kc_lookup_g1300,final,26.4,0.0,13.4,,0,1418.9,9764,0.656,2026-12-26-release-1.1.rst
2026-12-27,kc_slice_g1300,final,28.9,0.0,13.9,,0,1271.2,11015,0.114,2026-12-26-release-1.1.rst
2026-12-26,kc_bank_g1300,drc_seed_7,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_10,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_seed_11,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_20,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_47,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_57,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_64,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_78,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_84,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_85,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_93,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_96,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_100,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_102,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_105,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_106,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_114,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice_g1300,drc_seed_117,,,,,0,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_slice,floorplan_46d6541_pins_unchanged,106.2,0.0,-43.0,,,931.3,7573,0.083,2026-12-26-release-1.1.rst
2026-12-26,kc_slice_g1300,floorplan_46d6541_pin_list,103.6,0.0,-43.0,,,931.1,7579,0.083,2026-12-26-release-1.1.rst
2026-12-26,kc_slice_g1300,drc_window_cut_37_seeds_stopped,,,,,,,,,2026-12-26-g1300-drc-windows.rst
2026-12-26,kc_bank_g1300,drc_window_cut_10_seeds_stopped,,,,,,,,,2026-12-26-g1300-drc-windows.rst
2026-12-27,all_levels,check_floorplan_46d6541_build,,,,,,,,,2026-12-26-release-1.1.rst
2026-12-27,all_levels_g1300,check_floorplan_46d6541_build,,,,,,,,,2026-12-26-release-1.1.rst
2026-12-27,all_levels_g1300,drc_windows_46d6541_build,,,,,0,,,,2026-12-26-release-1.1.rst
2026-12-27,kc_bank,final_hold_run_1,41.9,0.0,6.6,0,0,907.8,5984,0.516,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup,final_hold_run_1,35.2,0.0,4.7,0,0,1271.0,8116,0.587,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_hold_run_1,30.9,0.0,8.4,0,0,1291.0,11148,0.115,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank,final_hold_run_2,55.4,0.0,6.4,0,0,891.2,5792,0.507,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_hold_run_2,60.2,0.0,5.4,0,0,1274.1,11033,0.114,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank_g1300,final_hold_run_2,42.1,0.0,8.3,0,0,901.5,5847,0.513,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup_g1300,final_hold_run_2,30.7,0.0,5.7,0,0,1301.3,8502,0.601,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice_g1300,final_hold_run_2,31.7,0.0,9.4,0,0,1290.9,11150,0.115,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank,final_hold_run_3,88.0,0.0,6.6,0,0,883.2,5686,0.502,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup,final_hold_run_3,56.2,0.0,5.7,0,0,1274.8,8187,0.589,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_hold_run_3,66.9,0.0,7.6,0,0,1298.9,11092,0.116,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank_g1300,final_hold_run_3,37.1,0.0,9.6,0,0,906.4,6006,0.516,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup_g1300,final_hold_run_3,44.7,0.0,5.1,0,0,1311.0,8526,0.606,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice_g1300,final_hold_run_3,25.0,0.0,5.3,0,0,1287.0,11096,0.115,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank,final_hold_run_4,66.9,0.0,6.6,0,0,873.2,5560,0.497,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup,final_hold_run_4,60.6,0.0,5.0,0,0,1246.1,7827,0.576,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_hold_run_4,65.6,0.0,5.1,0,0,1303.6,11122,0.117,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank_g1300,final_hold_run_4,37.0,0.0,5.0,0,0,879.5,5683,0.500,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup_g1300,final_hold_run_4,50.1,0.0,5.1,0,0,1298.9,8280,0.600,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice_g1300,final_hold_run_4,42.9,0.0,5.5,0,0,1262.1,10807,0.113,2026-12-27-hold-recovery.rst
2026-12-27,all_levels,hold_census_46d6541_build,,,,,,,,,2026-12-27-hold-census.rst
2026-12-27,all_levels_g1300,hold_census_46d6541_build,,,,,,,,,2026-12-27-hold-census.rst
2026-12-27,kc_lookup_kc_slice,rebuilt_by_racing_make_46d6541_build,,,,,,,,,2026-12-27-hold-census.rst
2026-12-27,kc_bank,final_hold_run_5_stopped_at_bank,52.3,0.0,5.0,0,0,890.8,5852,0.507,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank,final_hold_run_6,69.1,0.0,5.1,0,0,870.5,5546,0.495,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_hold_run_6,72.8,0.0,5.2,0,0,1277.9,10847,0.114,2026-12-27-hold-recovery.rst
2026-12-27,kc_bank_g1300,final_hold_run_6,34.4,0.0,5.6,0,0,873.7,5620,0.497,2026-12-27-hold-recovery.rst
2026-12-27,kc_lookup_g1300,final_hold_run_6,50.1,0.0,5.1,0,0,1298.9,8280,0.600,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice_g1300,final_hold_run_6,51.9,0.0,5.4,0,0,1266.6,10964,0.113,2026-12-27-hold-recovery.rst
2026-12-27,all_levels,signoff_run_4_layouts_stopped_at_own_checks,,,,,,,,,2026-12-27-hold-recovery.rst
2026-12-27,all_levels,signoff_run_6_layouts_7fdadc5_record_failed,,,,,0,,,,2026-12-27-hold-recovery.rst
2026-12-27,all_levels,signoff_each_config_again_pass_4d82560_e776b8c,,,,,0,,,,2026-12-27-hold-recovery.rst
2026-12-27,kc_slice,final_views_1b29473,59.2,0.0,5.1,0,0,1294.0,11088,0.116,2026-12-27-views-tops.rst
2026-12-27,kc_slice_g1300,final_views_1b29473,48.8,0.0,5.1,0,0,1274.5,11017,0.114,2026-12-27-views-tops.rst
2026-12-27,all_levels,model_check_both_revisions_and_grade_pass_1b29473,,,,,,,,,2026-12-27-views-tops.rst
2026-12-27,kc_slice,signoff_1b29473_record_only_failed,69.7,,5.3,,0,1212.3,,,2026-12-27-views-tops.rst
2026-12-27,kc_slice_g1300,signoff_1b29473_pass,49.9,,4.6,,0,1192.8,,,2026-12-27-views-tops.rst
2026-12-27,all_levels,release_1.2_make_signoff_b939721_nine_pass,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,kc_slice,release_1.2_signoff_b939721,69.7,,5.3,0,0,1212.3,11083,,2026-12-27-release-1.2.rst
2026-12-27,kc_slice_g1300,release_1.2_signoff_b939721,49.9,,4.6,0,0,1192.8,11012,,2026-12-27-release-1.2.rst
2026-12-27,kc_bank,drc_windows_seeds_0-9_11-14_44_of_45,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,kc_bank_eco1,drc_windows_seeds_0-3_8_9_11_44_of_45,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,kc_lookup,drc_windows_seed_0_30_of_30,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,kc_bank_g1300,drc_windows_seeds_0-7_10_11_45_of_45,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,kc_lookup_g1300,drc_windows_seed_0_30_of_30,,,,,0,,,,2026-12-27-release-1.2.rst
2026-12-27,all_levels,flat_timing_development_build_1b29473_pass,60.8,,5.1,,,,,,2026-12-27-views-tops.rst
2026-12-27,all_levels_g1300,flat_timing_development_build_1b29473_pass,34.5,,5.1,,,,,,2026-12-27-views-tops.rst
2026-12-27,kc_bank,drc_windows_seeds_0-9_11_18_45_of_45,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-27,kc_bank_eco1,drc_windows_seeds_0-3_8_9_11_18_45_of_45,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-27,kc_slice,drc_windows_38_seeds_250_of_250,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-27,kc_slice_eco12,drc_windows_10_seeds_185_of_253,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-27,kc_slice_g1300,drc_windows_seed_0_54_of_259,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-27,kc_slice_eco2,drc_windows_seed_0_57_of_253,,,,,0,,,,2026-12-27-drc-windows-1.2.rst
2026-12-28,kc_slice,final_install_repair_pins_placed_324497b,84.7,0.0,5.4,0,0,1287.2,10924,0.115,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco12,final_install_repair_pins_placed_324497b,84.5,0.0,5.3,0,0,1292.8,10968,0.116,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_g1300,final_install_repair_pins_placed_324497b,27.4,0.0,5.5,0,0,1271.0,10848,0.114,2026-12-28-release-1.3.rst
2026-12-28,all_levels,make_signoff_handoff_324497b_nine_pass_pins_moved,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice,final_release_1.2_pins_e130e05,49.4,0.0,3.9,0,0,1260.5,10782,0.113,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco12,final_release_1.2_pins_e130e05,49.4,0.0,3.9,0,0,1266.2,10826,0.113,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco2,final_release_1.2_pins_e130e05,49.4,0.0,3.9,0,0,1266.2,10826,0.113,2026-12-28-release-1.3.rst
2026-12-28,kc_bank,release_1.3_signoff_e130e05,87.6,,2.7,0,0,845.2,5546,,2026-12-28-release-1.3.rst
2026-12-28,kc_lookup,release_1.3_signoff_e130e05,68.9,,4.0,0,0,1225.6,7827,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice,release_1.3_signoff_e130e05,51.7,,3.1,0,0,1178.9,10777,,2026-12-28-release-1.3.rst
2026-12-28,kc_bank_eco1,release_1.3_signoff_e130e05,84.7,,3.4,0,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco12,release_1.3_signoff_e130e05,51.6,,3.3,0,0,1184.5,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco2,release_1.3_signoff_e130e05,51.6,,3.3,0,0,1184.5,,,2026-12-28-release-1.3.rst
2026-12-28,all_levels,release_1.3_flat_timing_e130e05_pass,51.5,,3.7,,,,,,2026-12-28-release-1.3.rst
2026-12-28,all_levels_eco12,release_1.3_flat_timing_eco_e130e05_pass,51.4,,3.9,,,,,,2026-12-28-release-1.3.rst
2026-12-28,all_levels_eco2,release_1.3_flat_timing_eco_e130e05_pass,51.4,,3.9,,,,,,2026-12-28-release-1.3.rst
2026-12-28,all_levels_eco12,flat_timing_eco_324497b_pins_moved_pass,60.8,,4.7,,,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_bank,drc_windows_seeds_0-9_11_18_45_of_45,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_bank_eco1,drc_windows_seeds_0-3_8_9_11_18_45_of_45,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_lookup,drc_windows_seed_0_30_of_30,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_bank_g1300,drc_windows_seeds_0-7_10_11_45_of_45,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_lookup_g1300,drc_windows_seed_0_30_of_30,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice,drc_windows_seed_0_55_of_246,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco12,drc_windows_seed_0_55_of_246,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_eco2,drc_windows_seed_0_55_of_246,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_g1300,final_release_1.2_pins_e130e05,60.1,0.0,5.1,0,0,1258.1,10843,0.112,2026-12-28-release-1.3.rst
2026-12-28,kc_bank_g1300,release_1.3_signoff_e130e05,35.5,,3.0,0,0,,5620,,2026-12-28-release-1.3.rst
2026-12-28,kc_lookup_g1300,release_1.3_signoff_e130e05,58.2,,4.2,0,0,,8280,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_g1300,release_1.3_signoff_e130e05,64.5,,2.6,0,0,1176.4,10838,,2026-12-28-release-1.3.rst
2026-12-28,all_levels_g1300,release_1.3_flat_timing_e130e05_pass,34.5,,3.3,,,,,,2026-12-28-release-1.3.rst
2026-12-28,kc_slice_g1300,drc_windows_seed_0_56_of_246,,,,,0,,,,2026-12-28-release-1.3.rst
2026-12-28,all_levels,release_1.3_make_signoff_handoff_e130e05_nine_pass,,,,,0,,,,2026-12-28-release-1.3.rst
