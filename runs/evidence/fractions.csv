# written by fhevidence from ./tests/cases/fer_long.cfg, SNRs 18 20 22 24 26 28 30 32 34 36 38 dB, 50 chunks of 2000 codewords per code and SNR, 4400000 copies
figure,code,word,bin,low,high,count,mean_fraction,sd_fraction,zero_fraction
magnitude_sum,0,0,0,0,2047,39835,1.00000,0.00000,0.68022
magnitude_sum,0,0,1,2048,4095,38045,0.99966,0.00103,0.33769
magnitude_sum,0,0,2,4096,6143,38785,0.99384,0.00524,0.20148
magnitude_sum,0,0,3,6144,8191,36465,0.97650,0.01025,0.14241
magnitude_sum,0,0,4,8192,10239,39657,0.95000,0.01482,0.10890
magnitude_sum,0,0,5,10240,12287,45023,0.91585,0.01931,0.08540
magnitude_sum,0,0,6,12288,14335,49516,0.87694,0.02272,0.06804
magnitude_sum,0,0,7,14336,16383,56446,0.83541,0.02583,0.05465
magnitude_sum,0,0,8,16384,18431,64725,0.79086,0.02832,0.04380
magnitude_sum,0,0,9,18432,20479,71541,0.74459,0.03053,0.03507
magnitude_sum,0,0,10,20480,22527,79118,0.69450,0.03302,0.02772
magnitude_sum,0,0,11,22528,24575,93062,0.63680,0.03638,0.02143
magnitude_sum,0,0,12,24576,26623,103129,0.56180,0.04164,0.01555
magnitude_sum,0,0,13,26624,28671,114171,0.46733,0.04920,0.01065
magnitude_sum,0,0,14,28672,30719,123099,0.34699,0.05453,0.00641
magnitude_sum,0,0,15,30720,34560,1207383,0.03913,0.07263,0.00057
magnitude_sum,0,1,0,0,2047,39867,1.00000,0.00000,0.68006
magnitude_sum,0,1,1,2048,4095,38042,0.99967,0.00101,0.33751
magnitude_sum,0,1,2,4096,6143,38728,0.99386,0.00525,0.20146
magnitude_sum,0,1,3,6144,8191,36523,0.97659,0.01021,0.14243
magnitude_sum,0,1,4,8192,10239,39671,0.95005,0.01483,0.10887
magnitude_sum,0,1,5,10240,12287,45000,0.91605,0.01912,0.08538
magnitude_sum,0,1,6,12288,14335,49560,0.87781,0.02262,0.06802
magnitude_sum,0,1,7,14336,16383,56453,0.83757,0.02530,0.05463
magnitude_sum,0,1,8,16384,18431,64674,0.79594,0.02760,0.04380
magnitude_sum,0,1,9,18432,20479,71413,0.75523,0.02915,0.03507
magnitude_sum,0,1,10,20480,22527,79165,0.71503,0.03051,0.02772
magnitude_sum,0,1,11,22528,24575,93197,0.67575,0.03134,0.02143
magnitude_sum,0,1,12,24576,26623,103003,0.63440,0.03165,0.01555
magnitude_sum,0,1,13,26624,28671,114188,0.59620,0.03166,0.01065
magnitude_sum,0,1,14,28672,30719,123119,0.56032,0.03011,0.00641
magnitude_sum,0,1,15,30720,34560,1207397,0.50561,0.02796,0.00057
magnitude_sum,1,0,0,0,2047,39835,0.99999,0.00013,0.68022
magnitude_sum,1,0,1,2048,4095,38045,0.99724,0.00336,0.33769
magnitude_sum,1,0,2,4096,6143,38785,0.97832,0.01038,0.20148
magnitude_sum,1,0,3,6144,8191,36465,0.94449,0.01474,0.14241
magnitude_sum,1,0,4,8192,10239,39657,0.90526,0.01820,0.10890
magnitude_sum,1,0,5,10240,12287,45023,0.86288,0.02133,0.08540
magnitude_sum,1,0,6,12288,14335,49516,0.82035,0.02326,0.06804
magnitude_sum,1,0,7,14336,16383,56446,0.77945,0.02479,0.05465
magnitude_sum,1,0,8,16384,18431,64725,0.73996,0.02584,0.04380
magnitude_sum,1,0,9,18432,20479,71541,0.70314,0.02641,0.03507
magnitude_sum,1,0,10,20480,22527,79118,0.66839,0.02678,0.02772
magnitude_sum,1,0,11,22528,24575,93062,0.63567,0.02676,0.02143
magnitude_sum,1,0,12,24576,26623,103129,0.60235,0.02653,0.01555
magnitude_sum,1,0,13,26624,28671,114171,0.57240,0.02592,0.01065
magnitude_sum,1,0,14,28672,30719,123099,0.54496,0.02460,0.00641
magnitude_sum,1,0,15,30720,34560,1207383,0.50414,0.02255,0.00057
magnitude_sum,1,1,0,0,2047,39867,0.99999,0.00013,0.68006
magnitude_sum,1,1,1,2048,4095,38042,0.99723,0.00336,0.33751
magnitude_sum,1,1,2,4096,6143,38728,0.97826,0.01041,0.20146
magnitude_sum,1,1,3,6144,8191,36523,0.94413,0.01488,0.14243
magnitude_sum,1,1,4,8192,10239,39671,0.90386,0.01851,0.10887
magnitude_sum,1,1,5,10240,12287,45000,0.85973,0.02169,0.08538
magnitude_sum,1,1,6,12288,14335,49560,0.81409,0.02405,0.06802
magnitude_sum,1,1,7,14336,16383,56453,0.76798,0.02601,0.05463
magnitude_sum,1,1,8,16384,18431,64674,0.72019,0.02777,0.04380
magnitude_sum,1,1,9,18432,20479,71413,0.67081,0.02948,0.03507
magnitude_sum,1,1,10,20480,22527,79165,0.61740,0.03183,0.02772
magnitude_sum,1,1,11,22528,24575,93197,0.55624,0.03527,0.02143
magnitude_sum,1,1,12,24576,26623,103003,0.47894,0.04019,0.01555
magnitude_sum,1,1,13,26624,28671,114188,0.38633,0.04582,0.01065
magnitude_sum,1,1,14,28672,30719,123119,0.27670,0.04793,0.00641
magnitude_sum,1,1,15,30720,34560,1207397,0.02978,0.05606,0.00057
magnitude_sum_fine,0,0,0,0,511,11795,1.00000,0.00000,0.91544
magnitude_sum_fine,0,0,1,512,1023,9003,1.00000,0.00000,0.68838
magnitude_sum_fine,0,0,2,1024,1535,9429,1.00000,0.00000,0.57613
magnitude_sum_fine,0,0,3,1536,2047,9608,1.00000,0.00000,0.48597
magnitude_sum_fine,0,0,4,2048,2559,9671,0.99999,0.00012,0.42440
magnitude_sum_fine,0,0,5,2560,3071,9536,0.99994,0.00040,0.35549
magnitude_sum_fine,0,0,6,3072,3583,9428,0.99968,0.00091,0.30363
magnitude_sum_fine,0,0,7,3584,4095,9410,0.99901,0.00164,0.26467
magnitude_sum_fine,0,0,8,4096,4607,9471,0.99781,0.00241,0.23468
magnitude_sum_fine,0,0,9,4608,5119,10013,0.99573,0.00341,0.20994
magnitude_sum_fine,0,0,10,5120,5631,9844,0.99273,0.00444,0.18895
magnitude_sum_fine,0,0,11,5632,6143,9457,0.98903,0.00545,0.17232
magnitude_sum_fine,0,0,12,6144,6655,9345,0.98451,0.00655,0.15838
magnitude_sum_fine,0,0,13,6656,7167,8917,0.97952,0.00758,0.14671
magnitude_sum_fine,0,0,14,7168,7679,9065,0.97383,0.00859,0.13655
magnitude_sum_fine,0,0,15,7680,8191,9138,0.96801,0.00963,0.12770
magnitude_sum_fine,0,0,16,8192,8703,9182,0.96172,0.01044,0.11982
magnitude_sum_fine,0,0,17,8704,9215,9750,0.95440,0.01163,0.11244
magnitude_sum_fine,0,0,18,9216,9727,10150,0.94693,0.01255,0.10563
magnitude_sum_fine,0,0,19,9728,10239,10575,0.93871,0.01339,0.09929
magnitude_sum_fine,0,0,20,10240,10751,10951,0.93005,0.01467,0.09331
magnitude_sum_fine,0,0,21,10752,11263,10993,0.92090,0.01570,0.08785
magnitude_sum_fine,0,0,22,11264,11775,11294,0.91172,0.01667,0.08290
magnitude_sum_fine,0,0,23,11776,12287,11785,0.90191,0.01752,0.07815
magnitude_sum_fine,0,0,24,12288,12799,12203,0.89219,0.01855,0.07394
magnitude_sum_fine,0,0,25,12800,13311,12308,0.88194,0.01914,0.06978
magnitude_sum_fine,0,0,26,13312,13823,12592,0.87179,0.02032,0.06596
magnitude_sum_fine,0,0,27,13824,14335,12413,0.86223,0.02103,0.06263
magnitude_sum_fine,0,0,28,14336,14847,13211,0.85198,0.02144,0.05934
magnitude_sum_fine,0,0,29,14848,15359,13977,0.84149,0.02231,0.05625
magnitude_sum_fine,0,0,30,15360,15871,14440,0.83077,0.02333,0.05323
magnitude_sum_fine,0,0,31,15872,16383,14818,0.81942,0.02398,0.05036
magnitude_sum_fine,0,0,32,16384,16895,15345,0.80840,0.02429,0.04765
magnitude_sum_fine,0,0,33,16896,17407,16012,0.79714,0.02511,0.04508
magnitude_sum_fine,0,0,34,17408,17919,16608,0.78537,0.02559,0.04258
magnitude_sum_fine,0,0,35,17920,18431,16760,0.77423,0.02606,0.04027
magnitude_sum_fine,0,0,36,18432,18943,17633,0.76212,0.02688,0.03807
magnitude_sum_fine,0,0,37,18944,19455,17673,0.75014,0.02745,0.03593
magnitude_sum_fine,0,0,38,19456,19967,17921,0.73880,0.02833,0.03406
magnitude_sum_fine,0,0,39,19968,20479,18314,0.72805,0.02829,0.03235
magnitude_sum_fine,0,0,40,20480,20991,18356,0.71423,0.02867,0.03029
magnitude_sum_fine,0,0,41,20992,21503,19452,0.70197,0.02965,0.02861
magnitude_sum_fine,0,0,42,21504,22015,20137,0.69074,0.02972,0.02725
magnitude_sum_fine,0,0,43,22016,22527,21173,0.67411,0.02994,0.02514
magnitude_sum_fine,0,0,44,22528,23039,22021,0.66141,0.03115,0.02382
magnitude_sum_fine,0,0,45,23040,23551,23107,0.64650,0.03084,0.02228
magnitude_sum_fine,0,0,46,23552,24063,23485,0.62786,0.03267,0.02043
magnitude_sum_fine,0,0,47,24064,24575,24449,0.61406,0.03181,0.01942
magnitude_sum_fine,0,0,48,24576,25087,25060,0.59118,0.03367,0.01740
magnitude_sum_fine,0,0,49,25088,25599,25825,0.57570,0.03376,0.01654
magnitude_sum_fine,0,0,50,25600,26111,25971,0.55079,0.03563,0.01468
magnitude_sum_fine,0,0,51,26112,26623,26273,0.53098,0.03558,0.01367
magnitude_sum_fine,0,0,52,26624,27135,27202,0.50951,0.03813,0.01268
magnitude_sum_fine,0,0,53,27136,27647,28316,0.47961,0.03733,0.01087
magnitude_sum_fine,0,0,54,27648,28159,29116,0.45867,0.03823,0.01043
magnitude_sum_fine,0,0,55,28160,28671,29537,0.42527,0.04019,0.00879
magnitude_sum_fine,0,0,56,28672,29183,29657,0.39515,0.03924,0.00771
magnitude_sum_fine,0,0,57,29184,29695,30169,0.36897,0.03993,0.00727
magnitude_sum_fine,0,0,58,29696,30207,31012,0.33208,0.04035,0.00595
magnitude_sum_fine,0,0,59,30208,30719,32261,0.29651,0.03910,0.00486
magnitude_sum_fine,0,0,60,30720,31231,33639,0.26481,0.03880,0.00443
magnitude_sum_fine,0,0,61,31232,31743,35407,0.23142,0.03764,0.00390
magnitude_sum_fine,0,0,62,31744,32255,38727,0.18875,0.03570,0.00259
magnitude_sum_fine,0,0,63,32256,32767,43122,0.15276,0.03344,0.00210
magnitude_sum_fine,0,0,64,32768,33279,51165,0.11649,0.03037,0.00169
magnitude_sum_fine,0,0,65,33280,33791,66432,0.07622,0.02662,0.00101
magnitude_sum_fine,0,0,66,33792,34303,111290,0.03510,0.01960,0.00040
magnitude_sum_fine,0,0,67,34304,34560,827601,0.00159,0.00517,0.00002
magnitude_sum_fine,0,1,0,0,511,11821,1.00000,0.00000,0.91516
magnitude_sum_fine,0,1,1,512,1023,8981,1.00000,0.00000,0.68817
magnitude_sum_fine,0,1,2,1024,1535,9394,1.00000,0.00000,0.57624
magnitude_sum_fine,0,1,3,1536,2047,9671,1.00000,0.00000,0.48599
magnitude_sum_fine,0,1,4,2048,2559,9591,1.00000,0.00011,0.42441
magnitude_sum_fine,0,1,5,2560,3071,9583,0.99993,0.00041,0.35562
magnitude_sum_fine,0,1,6,3072,3583,9404,0.99969,0.00090,0.30375
magnitude_sum_fine,0,1,7,3584,4095,9464,0.99904,0.00160,0.26467
magnitude_sum_fine,0,1,8,4096,4607,9423,0.99780,0.00244,0.23466
magnitude_sum_fine,0,1,9,4608,5119,10032,0.99580,0.00339,0.20991
magnitude_sum_fine,0,1,10,5120,5631,9779,0.99276,0.00450,0.18904
magnitude_sum_fine,0,1,11,5632,6143,9494,0.98905,0.00547,0.17239
magnitude_sum_fine,0,1,12,6144,6655,9373,0.98456,0.00653,0.15837
magnitude_sum_fine,0,1,13,6656,7167,8941,0.97963,0.00757,0.14673
magnitude_sum_fine,0,1,14,7168,7679,9048,0.97392,0.00856,0.13654
magnitude_sum_fine,0,1,15,7680,8191,9161,0.96812,0.00953,0.12772
magnitude_sum_fine,0,1,16,8192,8703,9126,0.96182,0.01050,0.11980
magnitude_sum_fine,0,1,17,8704,9215,9779,0.95464,0.01142,0.11243
magnitude_sum_fine,0,1,18,9216,9727,10189,0.94692,0.01246,0.10567
magnitude_sum_fine,0,1,19,9728,10239,10577,0.93866,0.01348,0.09922
magnitude_sum_fine,0,1,20,10240,10751,10864,0.93000,0.01458,0.09332
magnitude_sum_fine,0,1,21,10752,11263,11119,0.92092,0.01572,0.08786
magnitude_sum_fine,0,1,22,11264,11775,11209,0.91200,0.01661,0.08283
magnitude_sum_fine,0,1,23,11776,12287,11808,0.90247,0.01739,0.07816
magnitude_sum_fine,0,1,24,12288,12799,12204,0.89284,0.01854,0.07392
magnitude_sum_fine,0,1,25,12800,13311,12285,0.88279,0.01916,0.06975
magnitude_sum_fine,0,1,26,13312,13823,12620,0.87278,0.02037,0.06600
magnitude_sum_fine,0,1,27,13824,14335,12451,0.86325,0.02084,0.06259
magnitude_sum_fine,0,1,28,14336,14847,13177,0.85332,0.02130,0.05934
magnitude_sum_fine,0,1,29,14848,15359,13954,0.84326,0.02238,0.05624
magnitude_sum_fine,0,1,30,15360,15871,14437,0.83318,0.02291,0.05323
magnitude_sum_fine,0,1,31,15872,16383,14885,0.82254,0.02351,0.05033
magnitude_sum_fine,0,1,32,16384,16895,15263,0.81229,0.02406,0.04766
magnitude_sum_fine,0,1,33,16896,17407,16063,0.80156,0.02482,0.04506
magnitude_sum_fine,0,1,34,17408,17919,16641,0.79109,0.02530,0.04259
magnitude_sum_fine,0,1,35,17920,18431,16707,0.78045,0.02555,0.04027
magnitude_sum_fine,0,1,36,18432,18943,17595,0.77032,0.02620,0.03807
magnitude_sum_fine,0,1,37,18944,19455,17726,0.75961,0.02700,0.03593
magnitude_sum_fine,0,1,38,19456,19967,17847,0.75020,0.02757,0.03404
magnitude_sum_fine,0,1,39,19968,20479,18245,0.74134,0.02749,0.03236
magnitude_sum_fine,0,1,40,20480,20991,18446,0.72989,0.02811,0.03029
magnitude_sum_fine,0,1,41,20992,21503,19370,0.72023,0.02857,0.02861
magnitude_sum_fine,0,1,42,21504,22015,20230,0.71248,0.02842,0.02724
magnitude_sum_fine,0,1,43,22016,22527,21119,0.69973,0.02859,0.02512
magnitude_sum_fine,0,1,44,22528,23039,22051,0.69144,0.02950,0.02383
magnitude_sum_fine,0,1,45,23040,23551,23177,0.68150,0.02902,0.02228
magnitude_sum_fine,0,1,46,23552,24063,23416,0.66924,0.02972,0.02044
magnitude_sum_fine,0,1,47,24064,24575,24553,0.66245,0.02899,0.01943
magnitude_sum_fine,0,1,48,24576,25087,25017,0.64776,0.02983,0.01738
magnitude_sum_fine,0,1,49,25088,25599,25739,0.64215,0.02928,0.01654
magnitude_sum_fine,0,1,50,25600,26111,26078,0.62795,0.03044,0.01468
magnitude_sum_fine,0,1,51,26112,26623,26169,0.62044,0.02934,0.01368
magnitude_sum_fine,0,1,52,26624,27135,27159,0.61267,0.03026,0.01269
magnitude_sum_fine,0,1,53,27136,27647,28385,0.59817,0.02921,0.01086
magnitude_sum_fine,0,1,54,27648,28159,29095,0.59480,0.02899,0.01044
magnitude_sum_fine,0,1,55,28160,28671,29549,0.58057,0.02976,0.00879
magnitude_sum_fine,0,1,56,28672,29183,29723,0.57169,0.02869,0.00772
magnitude_sum_fine,0,1,57,29184,29695,30142,0.56819,0.02855,0.00728
magnitude_sum_fine,0,1,58,29696,30207,31056,0.55617,0.02858,0.00594
magnitude_sum_fine,0,1,59,30208,30719,32198,0.54647,0.02776,0.00486
magnitude_sum_fine,0,1,60,30720,31231,33641,0.54238,0.02793,0.00443
magnitude_sum_fine,0,1,61,31232,31743,35436,0.53778,0.02746,0.00390
magnitude_sum_fine,0,1,62,31744,32255,38739,0.52545,0.02702,0.00259
magnitude_sum_fine,0,1,63,32256,32767,43120,0.52055,0.02656,0.00210
magnitude_sum_fine,0,1,64,32768,33279,51094,0.51660,0.02650,0.00169
magnitude_sum_fine,0,1,65,33280,33791,66536,0.51002,0.02616,0.00101
magnitude_sum_fine,0,1,66,33792,34303,111247,0.50405,0.02576,0.00040
magnitude_sum_fine,0,1,67,34304,34560,827584,0.50021,0.02550,0.00002
magnitude_sum_fine,1,0,0,0,511,11795,1.00000,0.00000,0.91544
magnitude_sum_fine,1,0,1,512,1023,9003,1.00000,0.00000,0.68838
magnitude_sum_fine,1,0,2,1024,1535,9429,1.00000,0.00007,0.57613
magnitude_sum_fine,1,0,3,1536,2047,9608,0.99996,0.00026,0.48597
magnitude_sum_fine,1,0,4,2048,2559,9671,0.99978,0.00063,0.42440
magnitude_sum_fine,1,0,5,2560,3071,9536,0.99886,0.00148,0.35549
magnitude_sum_fine,1,0,6,3072,3583,9428,0.99685,0.00247,0.30363
magnitude_sum_fine,1,0,7,3584,4095,9410,0.99340,0.00356,0.26467
magnitude_sum_fine,1,0,8,4096,4607,9471,0.98875,0.00463,0.23468
magnitude_sum_fine,1,0,9,4608,5119,10013,0.98254,0.00576,0.20994
magnitude_sum_fine,1,0,10,5120,5631,9844,0.97507,0.00688,0.18895
magnitude_sum_fine,1,0,11,5632,6143,9457,0.96678,0.00804,0.17232
magnitude_sum_fine,1,0,12,6144,6655,9345,0.95804,0.00917,0.15838
magnitude_sum_fine,1,0,13,6656,7167,8917,0.94921,0.00989,0.14671
magnitude_sum_fine,1,0,14,7168,7679,9065,0.93995,0.01087,0.13655
magnitude_sum_fine,1,0,15,7680,8191,9138,0.93054,0.01198,0.12770
magnitude_sum_fine,1,0,16,8192,8703,9182,0.92102,0.01278,0.11982
magnitude_sum_fine,1,0,17,8704,9215,9750,0.91100,0.01353,0.11244
magnitude_sum_fine,1,0,18,9216,9727,10150,0.90116,0.01450,0.10563
magnitude_sum_fine,1,0,19,9728,10239,10575,0.89019,0.01551,0.09929
magnitude_sum_fine,1,0,20,10240,10751,10951,0.87951,0.01658,0.09331
magnitude_sum_fine,1,0,21,10752,11263,10993,0.86850,0.01692,0.08785
magnitude_sum_fine,1,0,22,11264,11775,11294,0.85788,0.01796,0.08290
magnitude_sum_fine,1,0,23,11776,12287,11785,0.84699,0.01854,0.07815
magnitude_sum_fine,1,0,24,12288,12799,12203,0.83640,0.01924,0.07394
magnitude_sum_fine,1,0,25,12800,13311,12308,0.82553,0.01975,0.06978
magnitude_sum_fine,1,0,26,13312,13823,12592,0.81490,0.02046,0.06596
magnitude_sum_fine,1,0,27,13824,14335,12413,0.80496,0.02090,0.06263
magnitude_sum_fine,1,0,28,14336,14847,13211,0.79516,0.02124,0.05934
magnitude_sum_fine,1,0,29,14848,15359,13977,0.78480,0.02209,0.05625
magnitude_sum_fine,1,0,30,15360,15871,14440,0.77486,0.02220,0.05323
magnitude_sum_fine,1,0,31,15872,16383,14818,0.76485,0.02275,0.05036
magnitude_sum_fine,1,0,32,16384,16895,15345,0.75499,0.02300,0.04765
magnitude_sum_fine,1,0,33,16896,17407,16012,0.74508,0.02339,0.04508
magnitude_sum_fine,1,0,34,17408,17919,16608,0.73537,0.02342,0.04258
magnitude_sum_fine,1,0,35,17920,18431,16760,0.72584,0.02401,0.04027
magnitude_sum_fine,1,0,36,18432,18943,17633,0.71642,0.02421,0.03807
magnitude_sum_fine,1,0,37,18944,19455,17673,0.70709,0.02444,0.03593
magnitude_sum_fine,1,0,38,19456,19967,17921,0.69891,0.02497,0.03406
magnitude_sum_fine,1,0,39,19968,20479,18314,0.69069,0.02482,0.03235
magnitude_sum_fine,1,0,40,20480,20991,18356,0.68118,0.02495,0.03029
magnitude_sum_fine,1,0,41,20992,21503,19452,0.67275,0.02538,0.02861
magnitude_sum_fine,1,0,42,21504,22015,20137,0.66613,0.02510,0.02725
magnitude_sum_fine,1,0,43,22016,22527,21173,0.65543,0.02486,0.02514
magnitude_sum_fine,1,0,44,22528,23039,22021,0.64845,0.02550,0.02382
magnitude_sum_fine,1,0,45,23040,23551,23107,0.64026,0.02488,0.02228
magnitude_sum_fine,1,0,46,23552,24063,23485,0.63049,0.02532,0.02043
magnitude_sum_fine,1,0,47,24064,24575,24449,0.62480,0.02507,0.01942
magnitude_sum_fine,1,0,48,24576,25087,25060,0.61327,0.02551,0.01740
magnitude_sum_fine,1,0,49,25088,25599,25825,0.60820,0.02476,0.01654
magnitude_sum_fine,1,0,50,25600,26111,25971,0.59725,0.02531,0.01468
magnitude_sum_fine,1,0,51,26112,26623,26273,0.59123,0.02471,0.01367
magnitude_sum_fine,1,0,52,26624,27135,27202,0.58496,0.02519,0.01268
magnitude_sum_fine,1,0,53,27136,27647,28316,0.57388,0.02418,0.01087
magnitude_sum_fine,1,0,54,27648,28159,29116,0.57127,0.02401,0.01043
magnitude_sum_fine,1,0,55,28160,28671,29537,0.56052,0.02436,0.00879
magnitude_sum_fine,1,0,56,28672,29183,29657,0.55372,0.02369,0.00771
magnitude_sum_fine,1,0,57,29184,29695,30169,0.55088,0.02337,0.00727
magnitude_sum_fine,1,0,58,29696,30207,31012,0.54177,0.02356,0.00595
magnitude_sum_fine,1,0,59,30208,30719,32261,0.53443,0.02292,0.00486
magnitude_sum_fine,1,0,60,30720,31231,33639,0.53156,0.02252,0.00443
magnitude_sum_fine,1,0,61,31232,31743,35407,0.52780,0.02241,0.00390
magnitude_sum_fine,1,0,62,31744,32255,38727,0.51874,0.02211,0.00259
magnitude_sum_fine,1,0,63,32256,32767,43122,0.51531,0.02174,0.00210
magnitude_sum_fine,1,0,64,32768,33279,51165,0.51228,0.02161,0.00169
magnitude_sum_fine,1,0,65,33280,33791,66432,0.50734,0.02147,0.00101
magnitude_sum_fine,1,0,66,33792,34303,111290,0.50287,0.02108,0.00040
magnitude_sum_fine,1,0,67,34304,34560,827601,0.50016,0.02085,0.00002
magnitude_sum_fine,1,1,0,0,511,11821,1.00000,0.00000,0.91516
magnitude_sum_fine,1,1,1,512,1023,8981,1.00000,0.00000,0.68817
magnitude_sum_fine,1,1,2,1024,1535,9394,1.00000,0.00008,0.57624
magnitude_sum_fine,1,1,3,1536,2047,9671,0.99996,0.00025,0.48599
magnitude_sum_fine,1,1,4,2048,2559,9591,0.99978,0.00062,0.42441
magnitude_sum_fine,1,1,5,2560,3071,9583,0.99886,0.00146,0.35562
magnitude_sum_fine,1,1,6,3072,3583,9404,0.99683,0.00245,0.30375
magnitude_sum_fine,1,1,7,3584,4095,9464,0.99341,0.00359,0.26467
magnitude_sum_fine,1,1,8,4096,4607,9423,0.98871,0.00468,0.23466
magnitude_sum_fine,1,1,9,4608,5119,10032,0.98253,0.00582,0.20991
magnitude_sum_fine,1,1,10,5120,5631,9779,0.97498,0.00697,0.18904
magnitude_sum_fine,1,1,11,5632,6143,9494,0.96675,0.00796,0.17239
magnitude_sum_fine,1,1,12,6144,6655,9373,0.95781,0.00901,0.15837
magnitude_sum_fine,1,1,13,6656,7167,8941,0.94890,0.01019,0.14673
magnitude_sum_fine,1,1,14,7168,7679,9048,0.93957,0.01101,0.13654
magnitude_sum_fine,1,1,15,7680,8191,9161,0.92997,0.01202,0.12772
magnitude_sum_fine,1,1,16,8192,8703,9126,0.92004,0.01275,0.11980
magnitude_sum_fine,1,1,17,8704,9215,9779,0.91008,0.01379,0.11243
magnitude_sum_fine,1,1,18,9216,9727,10189,0.89941,0.01476,0.10567
magnitude_sum_fine,1,1,19,9728,10239,10577,0.88843,0.01550,0.09922
magnitude_sum_fine,1,1,20,10240,10751,10864,0.87703,0.01637,0.09332
magnitude_sum_fine,1,1,21,10752,11263,11119,0.86575,0.01715,0.08786
magnitude_sum_fine,1,1,22,11264,11775,11209,0.85454,0.01802,0.08283
magnitude_sum_fine,1,1,23,11776,12287,11808,0.84308,0.01869,0.07816
magnitude_sum_fine,1,1,24,12288,12799,12204,0.83161,0.01951,0.07392
magnitude_sum_fine,1,1,25,12800,13311,12285,0.81959,0.01991,0.06975
magnitude_sum_fine,1,1,26,13312,13823,12620,0.80840,0.02067,0.06600
magnitude_sum_fine,1,1,27,13824,14335,12451,0.79727,0.02143,0.06259
magnitude_sum_fine,1,1,28,14336,14847,13177,0.78605,0.02177,0.05934
magnitude_sum_fine,1,1,29,14848,15359,13954,0.77463,0.02222,0.05624
magnitude_sum_fine,1,1,30,15360,15871,14437,0.76282,0.02248,0.05323
magnitude_sum_fine,1,1,31,15872,16383,14885,0.75078,0.02327,0.05033
magnitude_sum_fine,1,1,32,16384,16895,15263,0.73895,0.02356,0.04766
magnitude_sum_fine,1,1,33,16896,17407,16063,0.72681,0.02405,0.04506
magnitude_sum_fine,1,1,34,17408,17919,16641,0.71444,0.02447,0.04259
magnitude_sum_fine,1,1,35,17920,18431,16707,0.70242,0.02479,0.04027
magnitude_sum_fine,1,1,36,18432,18943,17595,0.68969,0.02523,0.03807
magnitude_sum_fine,1,1,37,18944,19455,17726,0.67701,0.02592,0.03593
magnitude_sum_fine,1,1,38,19456,19967,17847,0.66438,0.02658,0.03404
magnitude_sum_fine,1,1,39,19968,20479,18245,0.65288,0.02650,0.03236
magnitude_sum_fine,1,1,40,20480,20991,18446,0.63855,0.02693,0.03029
magnitude_sum_fine,1,1,41,20992,21503,19370,0.62527,0.02796,0.02861
magnitude_sum_fine,1,1,42,21504,22015,20230,0.61291,0.02767,0.02724
magnitude_sum_fine,1,1,43,22016,22527,21119,0.59602,0.02809,0.02512
magnitude_sum_fine,1,1,44,22528,23039,22051,0.58235,0.02947,0.02383
magnitude_sum_fine,1,1,45,23040,23551,23177,0.56613,0.02879,0.02228
magnitude_sum_fine,1,1,46,23552,24063,23416,0.54726,0.03038,0.02044
magnitude_sum_fine,1,1,47,24064,24575,24553,0.53204,0.03020,0.01943
magnitude_sum_fine,1,1,48,24576,25087,25017,0.50905,0.03174,0.01738
magnitude_sum_fine,1,1,49,25088,25599,25739,0.49243,0.03206,0.01654
magnitude_sum_fine,1,1,50,25600,26111,26078,0.46807,0.03358,0.01468
magnitude_sum_fine,1,1,51,26112,26623,26169,0.44770,0.03347,0.01368
magnitude_sum_fine,1,1,52,26624,27135,27159,0.42652,0.03534,0.01269
magnitude_sum_fine,1,1,53,27136,27647,28385,0.39794,0.03478,0.01086
magnitude_sum_fine,1,1,54,27648,28159,29095,0.37751,0.03525,0.01044
magnitude_sum_fine,1,1,55,28160,28671,29549,0.34691,0.03656,0.00879
magnitude_sum_fine,1,1,56,28672,29183,29723,0.31930,0.03553,0.00772
magnitude_sum_fine,1,1,57,29184,29695,30142,0.29533,0.03548,0.00728
magnitude_sum_fine,1,1,58,29696,30207,31056,0.26325,0.03530,0.00594
magnitude_sum_fine,1,1,59,30208,30719,32198,0.23290,0.03383,0.00486
magnitude_sum_fine,1,1,60,30720,31231,33641,0.20619,0.03310,0.00443
magnitude_sum_fine,1,1,61,31232,31743,35436,0.17848,0.03167,0.00390
magnitude_sum_fine,1,1,62,31744,32255,38739,0.14440,0.02954,0.00259
magnitude_sum_fine,1,1,63,32256,32767,43120,0.11581,0.02737,0.00210
magnitude_sum_fine,1,1,64,32768,33279,51094,0.08755,0.02452,0.00169
magnitude_sum_fine,1,1,65,33280,33791,66536,0.05682,0.02117,0.00101
magnitude_sum_fine,1,1,66,33792,34303,111247,0.02593,0.01526,0.00040
magnitude_sum_fine,1,1,67,34304,34560,827584,0.00117,0.00393,0.00002
magnitude_sum_equal,0,0,0,0,7313,137509,0.99533,0.00770,0.37022
magnitude_sum_equal,0,0,1,7314,13825,137464,0.92267,0.03539,0.09314
magnitude_sum_equal,0,0,2,13826,18553,137497,0.81486,0.03774,0.04981
magnitude_sum_equal,0,0,3,18554,22311,137499,0.71999,0.03878,0.03141
magnitude_sum_equal,0,0,4,22312,25293,137502,0.62657,0.04296,0.02057
magnitude_sum_equal,0,0,5,25294,27898,137513,0.51787,0.05031,0.01309
magnitude_sum_equal,0,0,6,27899,30241,137508,0.38670,0.05681,0.00769
magnitude_sum_equal,0,0,7,30242,32250,137494,0.24178,0.05465,0.00387
magnitude_sum_equal,0,0,8,32251,33628,137480,0.11789,0.04068,0.00167
magnitude_sum_equal,0,0,9,33629,34310,137310,0.03950,0.02258,0.00045
magnitude_sum_equal,0,0,10,34311,34523,136998,0.00857,0.00937,0.00012
magnitude_sum_equal,0,0,11,34524,34559,125022,0.00077,0.00261,0.00001
magnitude_sum_equal,0,0,12,34560,34560,563204,0.00000,0.00005,0.00000
magnitude_sum_equal,0,1,0,0,7313,137491,0.99536,0.00768,0.37024
magnitude_sum_equal,0,1,1,7314,13825,137505,0.92301,0.03512,0.09314
magnitude_sum_equal,0,1,2,13826,18553,137482,0.81848,0.03613,0.04980
magnitude_sum_equal,0,1,3,18554,22311,137550,0.73529,0.03482,0.03140
magnitude_sum_equal,0,1,4,22312,25293,137448,0.66971,0.03412,0.02057
magnitude_sum_equal,0,1,5,25294,27898,137508,0.61560,0.03311,0.01309
magnitude_sum_equal,0,1,6,27899,30241,137487,0.57139,0.03117,0.00769
magnitude_sum_equal,0,1,7,30242,32250,137541,0.53735,0.02865,0.00387
magnitude_sum_equal,0,1,8,32251,33628,137428,0.51640,0.02663,0.00167
magnitude_sum_equal,0,1,9,33629,34310,137393,0.50446,0.02580,0.00045
magnitude_sum_equal,0,1,10,34311,34523,136920,0.50122,0.02556,0.00012
magnitude_sum_equal,0,1,11,34524,34559,125081,0.50005,0.02549,0.00001
magnitude_sum_equal,0,1,12,34560,34560,563166,0.49999,0.02548,0.00000
magnitude_sum_equal,1,0,0,0,7313,137509,0.98591,0.01820,0.37022
magnitude_sum_equal,1,0,1,7314,13825,137464,0.87306,0.04189,0.09314
magnitude_sum_equal,1,0,2,13826,18553,137497,0.76144,0.03453,0.04981
magnitude_sum_equal,1,0,3,18554,22311,137499,0.68591,0.03079,0.03141
magnitude_sum_equal,1,0,4,22312,25293,137502,0.63083,0.02892,0.02057
magnitude_sum_equal,1,0,5,25294,27898,137513,0.58748,0.02728,0.01309
magnitude_sum_equal,1,0,6,27899,30241,137508,0.55342,0.02540,0.00769
magnitude_sum_equal,1,0,7,30242,32250,137494,0.52764,0.02323,0.00387
magnitude_sum_equal,1,0,8,32251,33628,137480,0.51211,0.02178,0.00167
magnitude_sum_equal,1,0,9,33629,34310,137310,0.50320,0.02111,0.00045
magnitude_sum_equal,1,0,10,34311,34523,136998,0.50086,0.02086,0.00012
magnitude_sum_equal,1,0,11,34524,34559,125022,0.50003,0.02091,0.00001
magnitude_sum_equal,1,0,12,34560,34560,563204,0.50002,0.02083,0.00000
magnitude_sum_equal,1,1,0,0,7313,137491,0.98585,0.01831,0.37024
magnitude_sum_equal,1,1,1,7314,13825,137505,0.87005,0.04371,0.09314
magnitude_sum_equal,1,1,2,13826,18553,137482,0.74602,0.03906,0.04980
magnitude_sum_equal,1,1,3,18554,22311,137550,0.64450,0.03873,0.03140
magnitude_sum_equal,1,1,4,22312,25293,137448,0.54570,0.04241,0.02057
magnitude_sum_equal,1,1,5,25294,27898,137508,0.43522,0.04811,0.01309
magnitude_sum_equal,1,1,6,27899,30241,137487,0.31195,0.05098,0.00769
magnitude_sum_equal,1,1,7,30242,32250,137541,0.18754,0.04554,0.00387
magnitude_sum_equal,1,1,8,32251,33628,137428,0.08881,0.03227,0.00167
magnitude_sum_equal,1,1,9,33629,34310,137393,0.02920,0.01748,0.00045
magnitude_sum_equal,1,1,10,34311,34523,136920,0.00630,0.00727,0.00012
magnitude_sum_equal,1,1,11,34524,34559,125081,0.00057,0.00203,0.00001
magnitude_sum_equal,1,1,12,34560,34560,563166,0.00000,0.00004,0.00000
noise_weight_equal,0,0,0,1,560,137455,0.99534,0.00770,0.37030
noise_weight_equal,0,0,1,561,1232,137419,0.92271,0.03542,0.09317
noise_weight_equal,0,0,2,1233,2056,137619,0.81493,0.03778,0.04983
noise_weight_equal,0,0,3,2057,3086,137386,0.71989,0.03888,0.03139
noise_weight_equal,0,0,4,3087,4412,137521,0.62661,0.04320,0.02059
noise_weight_equal,0,0,5,4413,6167,137580,0.51780,0.05071,0.01309
noise_weight_equal,0,0,6,6168,8574,137508,0.38614,0.05813,0.00769
noise_weight_equal,0,0,7,8575,11918,137508,0.24140,0.05703,0.00387
noise_weight_equal,0,0,8,11919,16636,137499,0.11815,0.04315,0.00168
noise_weight_equal,0,0,9,16637,23438,137502,0.03973,0.02425,0.00044
noise_weight_equal,0,0,10,23439,33379,137502,0.00886,0.01026,0.00012
noise_weight_equal,0,0,11,33380,48336,137492,0.00091,0.00298,0.00001
noise_weight_equal,0,0,12,48337,65534,106540,0.00005,0.00067,0.00000
noise_weight_equal,0,0,13,65535,65535,443469,0.00000,0.00005,0.00000
noise_weight_equal,0,1,0,1,560,137455,0.99536,0.00768,0.37030
noise_weight_equal,0,1,1,561,1232,137419,0.92304,0.03516,0.09317
noise_weight_equal,0,1,2,1233,2056,137619,0.81857,0.03617,0.04983
noise_weight_equal,0,1,3,2057,3086,137386,0.73520,0.03489,0.03138
noise_weight_equal,0,1,4,3087,4412,137521,0.66980,0.03429,0.02059
noise_weight_equal,0,1,5,4413,6167,137580,0.61557,0.03324,0.01309
noise_weight_equal,0,1,6,6168,8574,137508,0.57133,0.03136,0.00769
noise_weight_equal,0,1,7,8575,11918,137508,0.53732,0.02883,0.00387
noise_weight_equal,0,1,8,11919,16636,137499,0.51655,0.02670,0.00168
noise_weight_equal,0,1,9,16637,23438,137502,0.50446,0.02581,0.00044
noise_weight_equal,0,1,10,23439,33379,137502,0.50127,0.02557,0.00012
noise_weight_equal,0,1,11,33380,48336,137492,0.50006,0.02551,0.00001
noise_weight_equal,0,1,12,48337,65534,106540,0.49997,0.02544,0.00000
noise_weight_equal,0,1,13,65535,65535,443469,0.50000,0.02549,0.00000
noise_weight_equal,1,0,0,1,560,137455,0.98591,0.01821,0.37030
noise_weight_equal,1,0,1,561,1232,137419,0.87312,0.04194,0.09317
noise_weight_equal,1,0,2,1233,2056,137619,0.76151,0.03456,0.04983
noise_weight_equal,1,0,3,2057,3086,137386,0.68582,0.03083,0.03139
noise_weight_equal,1,0,4,3087,4412,137521,0.63088,0.02903,0.02059
noise_weight_equal,1,0,5,4413,6167,137580,0.58746,0.02740,0.01309
noise_weight_equal,1,0,6,6168,8574,137508,0.55338,0.02554,0.00769
noise_weight_equal,1,0,7,8575,11918,137508,0.52763,0.02333,0.00387
noise_weight_equal,1,0,8,11919,16636,137499,0.51224,0.02180,0.00168
noise_weight_equal,1,0,9,16637,23438,137502,0.50316,0.02112,0.00044
noise_weight_equal,1,0,10,23439,33379,137502,0.50088,0.02086,0.00012
noise_weight_equal,1,0,11,33380,48336,137492,0.49998,0.02091,0.00001
noise_weight_equal,1,0,12,48337,65534,106540,0.49993,0.02081,0.00000
noise_weight_equal,1,0,13,65535,65535,443469,0.50005,0.02084,0.00000
noise_weight_equal,1,1,0,1,560,137455,0.98585,0.01832,0.37030
noise_weight_equal,1,1,1,561,1232,137419,0.87010,0.04377,0.09317
noise_weight_equal,1,1,2,1233,2056,137619,0.74614,0.03910,0.04983
noise_weight_equal,1,1,3,2057,3086,137386,0.64443,0.03879,0.03138
noise_weight_equal,1,1,4,3087,4412,137521,0.54576,0.04266,0.02059
noise_weight_equal,1,1,5,4413,6167,137580,0.43516,0.04849,0.01309
noise_weight_equal,1,1,6,6168,8574,137508,0.31149,0.05209,0.00769
noise_weight_equal,1,1,7,8575,11918,137508,0.18727,0.04742,0.00387
noise_weight_equal,1,1,8,11919,16636,137499,0.08904,0.03418,0.00168
noise_weight_equal,1,1,9,16637,23438,137502,0.02942,0.01873,0.00044
noise_weight_equal,1,1,10,23439,33379,137502,0.00651,0.00790,0.00012
noise_weight_equal,1,1,11,33380,48336,137492,0.00067,0.00232,0.00001
noise_weight_equal,1,1,12,48337,65534,106540,0.00004,0.00053,0.00000
noise_weight_equal,1,1,13,65535,65535,443469,0.00000,0.00004,0.00000
