run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
001_tile_synth,attn_tile,synthesis,,,,,,2207.2,15711,6c18a83
002_tile_place,attn_tile,global placement,0.0646,0.0,-0.0067,,,2451.0,,6c18a83
002_tile_place,attn_tile,scan stitching,0.0522,0.0,-0.0068,,,2451.0,,6c18a83
002_tile_place,attn_tile,detailed placement,0.0489,0.0,-0.0067,,,2430.4,16047,6c18a83
003_tile_early,attn_tile,early sign-off,,,,,,,,6c18a83
004_tile_grid,attn_tile,detailed placement,0.0489,0.0,-0.0067,,,2430.4,16047,d65513e
005_acc_width,attn_tile,synthesis,,,,,,2386,16923,7f73ec4
006_tile_width36,attn_tile,global placement,0.0338,0.0,-0.0067,,,,,1ce400b
006_tile_width36,attn_tile,scan stitching,0.0253,0.0,-0.0067,,,,,1ce400b
006_tile_width36,attn_tile,detailed placement,0.0209,0.0,-0.0066,,,2626.1,17292,1ce400b
006_tile_width36,attn_tile,global route trial,0.0218,0.0,-0.0071,1,,2626.1,17292,1ce400b
007_tile_checks,attn_tile,detailed placement,,,,,,2626.1,17292,1ce400b
008_top_synth,attn_top,synthesis,,,,,,2526.6,13079,973216e
009_top_place,attn_top,global placement,0.0895,0.0,-0.0063,,,,,b1371ab
009_top_place,attn_top,scan stitching,0.0756,0.0,-0.0063,,,,,b1371ab
009_top_place,attn_top,detailed placement,0.1226,0.0,-0.0063,,,4858.4,29492,b1371ab
009_top_place,attn_top,global route trial,0.1263,0.0,-0.0064,0,,4858.4,29492,b1371ab
010_top_grid,attn_top,detailed placement,0.1226,0.0,-0.0063,,,4858.4,29492,b1371ab
011_top_checks,attn_top,early sign-off,,,,,,4858.4,29492,b1371ab
012_tile_output_budget,attn_tile,synthesis,,,,,,2410.9,17241,eaded10
012_tile_output_budget,attn_tile,detailed placement,0.0176,0.0,-0.0068,,,2649.2,17586,eaded10
013_tile_route,attn_tile,clock tree,0.0307,0.0,0.0097,,,2745.5,18280,75fd1fa
013_tile_route,attn_tile,global route,0.0253,0.0,0.0106,0,,2763.5,18475,75fd1fa
013_tile_route,attn_tile,detailed route,0.0308,0.0,0.0110,0,0,2763.5,18475,75fd1fa
015_top_route,attn_top,detailed placement,0.1129,0.0,-0.0063,,,,,cc22327
015_top_route,attn_top,clock tree,0.0380,0.0,0.0235,,,,,cc22327
015_top_route,attn_top,global route,0.0115,0.0,0.0250,0,,,,cc22327
015_top_route,attn_top,detailed route,0.0213,0.0,0.0165,0,0,5937.5,45408,cc22327
014_tile_signoff,attn_tile,sign-off,0.0437,0.0,0.0106,0,0,2763.5,18475,37cc27f
016_top_signoff,attn_top,sign-off,0.0335,0.0,0.0150,0,0,5937.5,45408,cc22327
017_checks_routed,attn_top,flat timing,0.0011,0.0,0.0110,,,,341623,5255984
018_tile_function,attn_tile,function sign-off,,,,,,,,adfecd6
019_top_signoff,attn_top,sign-off,0.0335,0.0,0.0150,0,0,6004.5,45999,d3fc298
020_top_eco_tree,attn_top,ECO,0.0209,0.0,0.0171,0,0,,,247fd71
020_top_eco_tree,attn_top,flat timing,0.0198,0.0,0.0110,,,,343879,247fd71
021_top_signoff,attn_top,sign-off,0.0254,0.0,0.0169,0,0,6186.8,48255,247fd71
022_mutant_proofs,attn_top,mutant proofs,,,,,,,,16ce2f5
023_top_htree,attn_top,ECO,0.0428,0.0,0.0174,0,0,,,9a7c798
023_top_htree,attn_top,flat timing,0.0308,0.0,0.0110,,,,,9a7c798
024_views,attn_top,flat timing,0.0198,0.0,0.0110,,,,343879,ab84cca
025_clean_signoff,attn_tile,sign-off,0.0437,0.0,0.0106,0,0,2763.5,18475,a273e0f
025_clean_signoff,attn_top,sign-off,0.0474,0.0,0.0166,0,0,5953.6,45635,a273e0f
025_clean_signoff,attn_top,flat timing,0.0308,0.0,0.0110,,,,341259,a273e0f
025_clean_signoff,attn_top,release,0.0474,0.0,0.0166,0,0,5953.6,45635,442f916
026_eco_patch,attn_top_eco,synthesis and patch,,,,,,2530.6,13094,c1a7a1f
027_eco_layout_trials,attn_top_eco,ECO trial 1,0.0510,0.0,0.0208,0,0,,,c1a7a1f
027_eco_layout_trials,attn_top_eco,ECO trial 2,0.0510,0.0,0.0208,0,0,,,
028_eco_layout,attn_top_eco,ECO,0.0509,0.0,0.0174,0,0,,,87cc4a1
029_eco_signoff,attn_tile,sign-off,0.0437,0.0,0.0106,0,0,2763.5,18475,138c2a5
029_eco_signoff,attn_top_eco,sign-off,0.0493,0.0,0.0166,0,0,5961.0,45689,09e5a2c
029_eco_signoff,attn_top_eco,flat timing,0.0308,0.0,0.0110,,,,341313,09e5a2c
029_eco_signoff,attn_top_eco,release,0.0493,0.0,0.0166,0,0,5961.0,45689,103333c
030_clean_signoff,attn_tile,sign-off,0.0437,0.0,0.0106,0,0,2763.5,18475,c04c0fb
030_clean_signoff,attn_top,sign-off,0.0474,0.0,0.0166,0,0,5953.6,45635,c04c0fb
030_clean_signoff,attn_top_eco,sign-off,0.0493,0.0,0.0166,0,0,5961.0,45689,c04c0fb
030_clean_signoff,attn_top_eco,flat timing,0.0308,0.0,0.0110,,,,341313,c04c0fb
030_clean_signoff,attn_top_eco,release,0.0493,0.0,0.0166,0,0,5961.0,45689,32a9a81
031_baseline,attn_tile,sign-off,0.0437,0.0,0.0106,0,0,2763.5,18475,b3ec89c
031_baseline,attn_top,sign-off,0.0429,0.0,0.0190,0,0,6228.1,48654,b3ec89c
032_power_trials,attn_top,final stage (A1),0.0465,0.0,0.0155,,,,,b3ec89c
032_power_trials,attn_top,final stage (A2),0.0457,0.0,0.0110,,,,,b3ec89c
032_power_trials,attn_top,final stage (A3),0.0259,0.0,0.0127,,,,,b3ec89c
032_power_trials,attn_top,final stage (F2),0.0343,0.0,0.0101,,,,,4991df3
032_power_trials,attn_tile,detail route (A1),0.0320,0.0,0.0109,,,,,b3ec89c
032_power_trials,attn_tile,detail route (A2),0.0368,0.0,0.0107,,,,,b3ec89c
032_power_trials,attn_tile,detail route (T3),0.0294,0.0,0.0102,,,,,b3ec89c
033_candidate_signoff,attn_tile,sign-off,0.0418,0.0,0.0106,0,0,2763.5,18475,98bda04
033_candidate_signoff,attn_top,sign-off,0.0399,0.0,0.0069,0,0,4478.5,29916,98bda04
032_power_trials,attn_top,final stage (C7),0.0291,0.0,0.0152,,,,,c3e9321
034_closure_trials,attn_top,final stage (E1),0.0055,0.0,0.0153,,0,,,4cbd26d
034_closure_trials,attn_top,final stage (E4),0.0356,0.0,0.0117,,0,,,697c4de
034_closure_trials,attn_top,final stage (E7),0.0356,0.0,0.0154,,0,,,5dceb63
035_clean_signoff,attn_tile,sign-off,0.0418,0.0,0.0106,0,0,2763.5,18475,5dceb63
035_clean_signoff,attn_top,sign-off,0.0355,0.0,0.0129,0,0,4788.7,33637,5dceb63
036_release_runs,attn_tile,release run,0.0418,0.0,0.0106,0,0,2763.5,18475,dbee7e0
036_release_runs,attn_top,release run,0.0355,0.0,0.0129,0,0,4788.7,33637,dbee7e0
037_release_clean_signoff,attn_tile,sign-off,0.0418,0.0,0.0106,0,0,2763.5,18475,dbee7e0
037_release_clean_signoff,attn_top,sign-off,0.0355,0.0,0.0129,0,0,4788.7,33637,dbee7e0
038_before_column,attn_tile,final stage,0.0309,0.0,0.0092,,,,,5bd8e46
038_before_column,attn_top,final stage,0.0126,0.0,0.0176,,,,,5bd8e46
039_closure_trials,attn_top,final stage (b2),-0.0010,-0.0020,0.0186,,,,,7d532e1
039_closure_trials,attn_top,final stage (e2),0.0110,0.0,0.0198,,,,,a55bc4e
039_closure_trials,attn_tile,final stage (c1),0.0314,0.0,0.0099,,,,,d2669b8
039_closure_trials,attn_top,final stage (c1),0.0224,0.0,0.0125,,,,,d2669b8
039_closure_trials,attn_top,final stage (c2),0.0295,0.0,0.0094,,,,,b38d9fc
040_clean_signoff,attn_tile,sign-off,0.0365,0.0,0.0099,0,0,2768.2,18581,54bbe0e
040_clean_signoff,attn_top,sign-off,0.0335,0.0,0.0111,0,0,5765.5,43098,54bbe0e
041_fill_reset_signoff,attn_tile,sign-off,0.0365,0.0,0.0099,0,0,2768.2,18581,29cc6b6
041_fill_reset_signoff,attn_top,sign-off,0.0468,0.0,0.0201,0,0,6122.8,46466,29cc6b6
042_trim_signoff,attn_tile,sign-off,0.0365,0.0,0.0099,0,0,2768.2,18581,9e0ff2f
042_trim_signoff,attn_top,sign-off,0.0476,0.0,0.0201,0,0,6122.8,46466,9e0ff2f
043_release,attn_tile,sign-off,0.0365,0.0,0.0099,0,0,2768.2,18581,d8d4d42
043_release,attn_top,sign-off,0.0476,0.0,0.0201,0,0,6122.8,46466,d8d4d42
