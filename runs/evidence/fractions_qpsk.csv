# written by fhevidence from tests/cases/fer_long.cfg, modulation 3, SNRs 0 2 4 6 8 10 12 14 16 18 20 dB, 50 chunks of 2000 codewords per code and SNR, 4400000 copies
figure,code,word,bin,low,high,count,mean_fraction,sd_fraction,zero_fraction
magnitude_sum,0,0,0,0,2047,40437,0.99998,0.00023,0.53781
magnitude_sum,0,0,1,2048,4095,85532,0.99623,0.00447,0.23517
magnitude_sum,0,0,2,4096,6143,95021,0.97441,0.01284,0.14102
magnitude_sum,0,0,3,6144,8191,89491,0.93548,0.01926,0.09815
magnitude_sum,0,0,4,8192,10239,80341,0.89020,0.02330,0.07336
magnitude_sum,0,0,5,10240,12287,72768,0.84501,0.02632,0.05715
magnitude_sum,0,0,6,12288,14335,66105,0.80052,0.02869,0.04536
magnitude_sum,0,0,7,14336,16383,61072,0.76000,0.03050,0.03695
magnitude_sum,0,0,8,16384,18431,57631,0.71635,0.03133,0.02975
magnitude_sum,0,0,9,18432,20479,55862,0.66935,0.03407,0.02368
magnitude_sum,0,0,10,20480,22527,55664,0.62059,0.03978,0.01905
magnitude_sum,0,0,11,22528,24575,56740,0.56747,0.03881,0.01549
magnitude_sum,0,0,12,24576,26623,59403,0.49029,0.04309,0.01075
magnitude_sum,0,0,13,26624,28671,65321,0.41675,0.04718,0.00864
magnitude_sum,0,0,14,28672,30719,77479,0.30763,0.04914,0.00490
magnitude_sum,0,0,15,30720,34560,1181133,0.02804,0.06006,0.00040
magnitude_sum,0,1,0,0,2047,40427,0.99998,0.00024,0.53784
magnitude_sum,0,1,1,2048,4095,85555,0.99622,0.00448,0.23520
magnitude_sum,0,1,2,4096,6143,95013,0.97438,0.01288,0.14100
magnitude_sum,0,1,3,6144,8191,89400,0.93552,0.01922,0.09813
magnitude_sum,0,1,4,8192,10239,80483,0.89029,0.02336,0.07336
magnitude_sum,0,1,5,10240,12287,72746,0.84543,0.02608,0.05715
magnitude_sum,0,1,6,12288,14335,66077,0.80213,0.02842,0.04539
magnitude_sum,0,1,7,14336,16383,61060,0.76414,0.02967,0.03694
magnitude_sum,0,1,8,16384,18431,57691,0.72646,0.02986,0.02976
magnitude_sum,0,1,9,18432,20479,55833,0.69017,0.03099,0.02368
magnitude_sum,0,1,10,20480,22527,55621,0.65934,0.03345,0.01905
magnitude_sum,0,1,11,22528,24575,56689,0.63414,0.03028,0.01550
magnitude_sum,0,1,12,24576,26623,59460,0.59720,0.03024,0.01076
magnitude_sum,0,1,13,26624,28671,65307,0.57950,0.02983,0.00865
magnitude_sum,0,1,14,28672,30719,77512,0.54666,0.02826,0.00490
magnitude_sum,0,1,15,30720,34560,1181126,0.50387,0.02714,0.00040
magnitude_sum,1,0,0,0,2047,40437,0.99977,0.00073,0.53781
magnitude_sum,1,0,1,2048,4095,85532,0.98701,0.00998,0.23517
magnitude_sum,1,0,2,4096,6143,95021,0.94410,0.01919,0.14102
magnitude_sum,1,0,3,6144,8191,89491,0.88895,0.02296,0.09815
magnitude_sum,1,0,4,8192,10239,80341,0.83578,0.02482,0.07336
magnitude_sum,1,0,5,10240,12287,72768,0.78864,0.02603,0.05715
magnitude_sum,1,0,6,12288,14335,66105,0.74682,0.02679,0.04536
magnitude_sum,1,0,7,14336,16383,61072,0.71191,0.02722,0.03695
magnitude_sum,1,0,8,16384,18431,57631,0.67877,0.02661,0.02975
magnitude_sum,1,0,9,18432,20479,55862,0.64823,0.02685,0.02368
magnitude_sum,1,0,10,20480,22527,55664,0.62261,0.02842,0.01905
magnitude_sum,1,0,11,22528,24575,56740,0.60223,0.02552,0.01549
magnitude_sum,1,0,12,24576,26623,59403,0.57324,0.02510,0.01075
magnitude_sum,1,0,13,26624,28671,65321,0.55967,0.02450,0.00864
magnitude_sum,1,0,14,28672,30719,77479,0.53465,0.02319,0.00490
magnitude_sum,1,0,15,30720,34560,1181133,0.50289,0.02199,0.00040
magnitude_sum,1,1,0,0,2047,40427,0.99977,0.00072,0.53784
magnitude_sum,1,1,1,2048,4095,85555,0.98702,0.01000,0.23520
magnitude_sum,1,1,2,4096,6143,95013,0.94407,0.01917,0.14100
magnitude_sum,1,1,3,6144,8191,89400,0.88881,0.02307,0.09813
magnitude_sum,1,1,4,8192,10239,80483,0.83506,0.02515,0.07336
magnitude_sum,1,1,5,10240,12287,72746,0.78613,0.02658,0.05715
magnitude_sum,1,1,6,12288,14335,66077,0.73981,0.02811,0.04539
magnitude_sum,1,1,7,14336,16383,61060,0.69675,0.02952,0.03694
magnitude_sum,1,1,8,16384,18431,57691,0.65019,0.03037,0.02976
magnitude_sum,1,1,9,18432,20479,55833,0.59960,0.03331,0.02368
magnitude_sum,1,1,10,20480,22527,55621,0.54630,0.03898,0.01905
magnitude_sum,1,1,11,22528,24575,56689,0.48885,0.03811,0.01550
magnitude_sum,1,1,12,24576,26623,59460,0.41240,0.04129,0.01076
magnitude_sum,1,1,13,26624,28671,65307,0.34068,0.04352,0.00865
magnitude_sum,1,1,14,28672,30719,77512,0.24393,0.04305,0.00490
magnitude_sum,1,1,15,30720,34560,1181126,0.02127,0.04620,0.00040
magnitude_sum_fine,0,0,0,0,511,5527,1.00000,0.00000,0.92723
magnitude_sum_fine,0,0,1,512,1023,7402,1.00000,0.00000,0.66223
magnitude_sum_fine,0,0,2,1024,1535,11888,1.00000,0.00006,0.49031
magnitude_sum_fine,0,0,3,1536,2047,15620,0.99995,0.00037,0.37722
magnitude_sum_fine,0,0,4,2048,2559,18844,0.99958,0.00107,0.30227
magnitude_sum_fine,0,0,5,2560,3071,21193,0.99840,0.00213,0.25135
magnitude_sum_fine,0,0,6,3072,3583,22154,0.99591,0.00344,0.21426
magnitude_sum_fine,0,0,7,3584,4095,23341,0.99187,0.00496,0.18616
magnitude_sum_fine,0,0,8,4096,4607,23660,0.98617,0.00647,0.16451
magnitude_sum_fine,0,0,9,4608,5119,23730,0.97916,0.00802,0.14688
magnitude_sum_fine,0,0,10,5120,5631,24084,0.97073,0.00959,0.13240
magnitude_sum_fine,0,0,11,5632,6143,23547,0.96156,0.01111,0.12032
magnitude_sum_fine,0,0,12,6144,6655,23302,0.95150,0.01266,0.11007
magnitude_sum_fine,0,0,13,6656,7167,22570,0.94088,0.01410,0.10126
magnitude_sum_fine,0,0,14,7168,7679,21943,0.92986,0.01535,0.09353
magnitude_sum_fine,0,0,15,7680,8191,21676,0.91834,0.01680,0.08676
magnitude_sum_fine,0,0,16,8192,8703,20824,0.90694,0.01775,0.08068
magnitude_sum_fine,0,0,17,8704,9215,20650,0.89550,0.01891,0.07535
magnitude_sum_fine,0,0,18,9216,9727,19766,0.88415,0.02007,0.07052
magnitude_sum_fine,0,0,19,9728,10239,19101,0.87246,0.02115,0.06615
magnitude_sum_fine,0,0,20,10240,10751,18907,0.86193,0.02166,0.06230
magnitude_sum_fine,0,0,21,10752,11263,18354,0.84967,0.02277,0.05845
magnitude_sum_fine,0,0,22,11264,11775,17867,0.83839,0.02411,0.05507
magnitude_sum_fine,0,0,23,11776,12287,17640,0.82873,0.02426,0.05237
magnitude_sum_fine,0,0,24,12288,12799,16977,0.81529,0.02529,0.04885
magnitude_sum_fine,0,0,25,12800,13311,16893,0.80779,0.02521,0.04696
magnitude_sum_fine,0,0,26,13312,13823,16140,0.79427,0.02676,0.04388
magnitude_sum_fine,0,0,27,13824,14335,16095,0.78358,0.02664,0.04149
magnitude_sum_fine,0,0,28,14336,14847,15803,0.77859,0.02728,0.04056
magnitude_sum_fine,0,0,29,14848,15359,15234,0.75962,0.02857,0.03678
magnitude_sum_fine,0,0,30,15360,15871,15112,0.75260,0.02825,0.03548
magnitude_sum_fine,0,0,31,15872,16383,14923,0.74817,0.02859,0.03480
magnitude_sum_fine,0,0,32,16384,16895,14746,0.73007,0.03081,0.03172
magnitude_sum_fine,0,0,33,16896,17407,14435,0.71646,0.02940,0.02958
magnitude_sum_fine,0,0,34,17408,17919,14231,0.71176,0.03000,0.02908
magnitude_sum_fine,0,0,35,17920,18431,14219,0.70659,0.03007,0.02854
magnitude_sum_fine,0,0,36,18432,18943,14002,0.68808,0.03300,0.02588
magnitude_sum_fine,0,0,37,18944,19455,14214,0.66967,0.03120,0.02342
magnitude_sum_fine,0,0,38,19456,19967,13889,0.66342,0.03160,0.02296
magnitude_sum_fine,0,0,39,19968,20479,13757,0.65593,0.03194,0.02244
magnitude_sum_fine,0,0,40,20480,20991,14114,0.64833,0.03289,0.02195
magnitude_sum_fine,0,0,41,20992,21503,13608,0.63172,0.03466,0.02016
magnitude_sum_fine,0,0,42,21504,22015,14183,0.60620,0.03381,0.01734
magnitude_sum_fine,0,0,43,22016,22527,13759,0.59595,0.03457,0.01673
magnitude_sum_fine,0,0,44,22528,23039,13918,0.58536,0.03513,0.01628
magnitude_sum_fine,0,0,45,23040,23551,14117,0.57456,0.03628,0.01580
magnitude_sum_fine,0,0,46,23552,24063,14183,0.56256,0.03630,0.01533
magnitude_sum_fine,0,0,47,24064,24575,14522,0.54824,0.03724,0.01460
magnitude_sum_fine,0,0,48,24576,25087,14229,0.51834,0.03744,0.01202
magnitude_sum_fine,0,0,49,25088,25599,14859,0.49696,0.03801,0.01075
magnitude_sum_fine,0,0,50,25600,26111,14872,0.48226,0.03897,0.01036
magnitude_sum_fine,0,0,51,26112,26623,15443,0.46578,0.03958,0.00994
magnitude_sum_fine,0,0,52,26624,27135,15636,0.44800,0.03989,0.00951
magnitude_sum_fine,0,0,53,27136,27647,16092,0.42973,0.04058,0.00906
magnitude_sum_fine,0,0,54,27648,28159,16644,0.40939,0.04107,0.00855
magnitude_sum_fine,0,0,55,28160,28671,16949,0.38285,0.04035,0.00751
magnitude_sum_fine,0,0,56,28672,29183,17604,0.34757,0.03998,0.00566
magnitude_sum_fine,0,0,57,29184,29695,19095,0.32178,0.04042,0.00507
magnitude_sum_fine,0,0,58,29696,30207,19654,0.29704,0.04021,0.00469
magnitude_sum_fine,0,0,59,30208,30719,21126,0.27141,0.04019,0.00429
magnitude_sum_fine,0,0,60,30720,31231,22719,0.24297,0.03885,0.00387
magnitude_sum_fine,0,0,61,31232,31743,24984,0.21335,0.03773,0.00344
magnitude_sum_fine,0,0,62,31744,32255,28281,0.18236,0.03605,0.00297
magnitude_sum_fine,0,0,63,32256,32767,32451,0.14343,0.03320,0.00191
magnitude_sum_fine,0,0,64,32768,33279,39562,0.10662,0.02940,0.00120
magnitude_sum_fine,0,0,65,33280,33791,53580,0.07153,0.02516,0.00085
magnitude_sum_fine,0,0,66,33792,34303,94329,0.03450,0.01940,0.00046
magnitude_sum_fine,0,0,67,34304,34560,885227,0.00130,0.00471,0.00002
magnitude_sum_fine,0,1,0,0,511,5528,1.00000,0.00000,0.92726
magnitude_sum_fine,0,1,1,512,1023,7396,1.00000,0.00000,0.66221
magnitude_sum_fine,0,1,2,1024,1535,11908,1.00000,0.00006,0.49022
magnitude_sum_fine,0,1,3,1536,2047,15595,0.99995,0.00038,0.37719
magnitude_sum_fine,0,1,4,2048,2559,18851,0.99959,0.00106,0.30232
magnitude_sum_fine,0,1,5,2560,3071,21167,0.99839,0.00211,0.25145
magnitude_sum_fine,0,1,6,3072,3583,22191,0.99590,0.00347,0.21433
magnitude_sum_fine,0,1,7,3584,4095,23346,0.99184,0.00495,0.18610
magnitude_sum_fine,0,1,8,4096,4607,23677,0.98615,0.00653,0.16447
magnitude_sum_fine,0,1,9,4608,5119,23679,0.97907,0.00812,0.14687
magnitude_sum_fine,0,1,10,5120,5631,24050,0.97081,0.00969,0.13242
magnitude_sum_fine,0,1,11,5632,6143,23607,0.96151,0.01113,0.12033
magnitude_sum_fine,0,1,12,6144,6655,23299,0.95145,0.01263,0.11009
magnitude_sum_fine,0,1,13,6656,7167,22575,0.94084,0.01413,0.10121
magnitude_sum_fine,0,1,14,7168,7679,21917,0.92991,0.01546,0.09350
magnitude_sum_fine,0,1,15,7680,8191,21609,0.91847,0.01675,0.08673
magnitude_sum_fine,0,1,16,8192,8703,20930,0.90681,0.01812,0.08071
magnitude_sum_fine,0,1,17,8704,9215,20609,0.89575,0.01893,0.07535
magnitude_sum_fine,0,1,18,9216,9727,19846,0.88417,0.02023,0.07049
magnitude_sum_fine,0,1,19,9728,10239,19098,0.87264,0.02110,0.06614
magnitude_sum_fine,0,1,20,10240,10751,18915,0.86198,0.02176,0.06233
magnitude_sum_fine,0,1,21,10752,11263,18336,0.84992,0.02261,0.05840
magnitude_sum_fine,0,1,22,11264,11775,17824,0.83908,0.02394,0.05512
magnitude_sum_fine,0,1,23,11776,12287,17671,0.82948,0.02397,0.05236
magnitude_sum_fine,0,1,24,12288,12799,16995,0.81643,0.02520,0.04889
magnitude_sum_fine,0,1,25,12800,13311,16928,0.80911,0.02510,0.04694
magnitude_sum_fine,0,1,26,13312,13823,16037,0.79578,0.02711,0.04389
magnitude_sum_fine,0,1,27,13824,14335,16117,0.78604,0.02612,0.04156
magnitude_sum_fine,0,1,28,14336,14847,15731,0.78148,0.02714,0.04052
magnitude_sum_fine,0,1,29,14848,15359,15323,0.76334,0.02809,0.03678
magnitude_sum_fine,0,1,30,15360,15871,15086,0.75698,0.02740,0.03546
magnitude_sum_fine,0,1,31,15872,16383,14920,0.75393,0.02796,0.03482
magnitude_sum_fine,0,1,32,16384,16895,14646,0.73765,0.02999,0.03175
magnitude_sum_fine,0,1,33,16896,17407,14532,0.72576,0.02849,0.02959
magnitude_sum_fine,0,1,34,17408,17919,14264,0.72275,0.02863,0.02909
magnitude_sum_fine,0,1,35,17920,18431,14249,0.71938,0.02905,0.02855
magnitude_sum_fine,0,1,36,18432,18943,13919,0.70364,0.03105,0.02586
magnitude_sum_fine,0,1,37,18944,19455,14120,0.68856,0.02966,0.02346
magnitude_sum_fine,0,1,38,19456,19967,13971,0.68593,0.02964,0.02296
magnitude_sum_fine,0,1,39,19968,20479,13823,0.68252,0.02934,0.02246
magnitude_sum_fine,0,1,40,20480,20991,14165,0.67928,0.02940,0.02197
magnitude_sum_fine,0,1,41,20992,21503,13514,0.66700,0.03108,0.02015
magnitude_sum_fine,0,1,42,21504,22015,14095,0.64784,0.03000,0.01735
magnitude_sum_fine,0,1,43,22016,22527,13847,0.64319,0.02988,0.01671
magnitude_sum_fine,0,1,44,22528,23039,13983,0.64003,0.02988,0.01629
magnitude_sum_fine,0,1,45,23040,23551,13904,0.63657,0.03010,0.01582
magnitude_sum_fine,0,1,46,23552,24063,14399,0.63278,0.02978,0.01533
magnitude_sum_fine,0,1,47,24064,24575,14403,0.62743,0.02992,0.01458
magnitude_sum_fine,0,1,48,24576,25087,14362,0.60747,0.03061,0.01207
magnitude_sum_fine,0,1,49,25088,25599,14666,0.59748,0.02940,0.01075
magnitude_sum_fine,0,1,50,25600,26111,15084,0.59392,0.02936,0.01035
magnitude_sum_fine,0,1,51,26112,26623,15348,0.59054,0.02897,0.00994
magnitude_sum_fine,0,1,52,26624,27135,15593,0.58700,0.02901,0.00952
magnitude_sum_fine,0,1,53,27136,27647,16092,0.58294,0.02925,0.00905
magnitude_sum_fine,0,1,54,27648,28159,16742,0.57892,0.02908,0.00856
magnitude_sum_fine,0,1,55,28160,28671,16880,0.56986,0.02924,0.00753
magnitude_sum_fine,0,1,56,28672,29183,17703,0.55377,0.02814,0.00566
magnitude_sum_fine,0,1,57,29184,29695,19027,0.54809,0.02774,0.00507
magnitude_sum_fine,0,1,58,29696,30207,19625,0.54477,0.02800,0.00469
magnitude_sum_fine,0,1,59,30208,30719,21157,0.54117,0.02770,0.00430
magnitude_sum_fine,0,1,60,30720,31231,22713,0.53705,0.02781,0.00386
magnitude_sum_fine,0,1,61,31232,31743,24996,0.53326,0.02727,0.00345
magnitude_sum_fine,0,1,62,31744,32255,28266,0.52868,0.02704,0.00297
magnitude_sum_fine,0,1,63,32256,32767,32363,0.51876,0.02701,0.00191
magnitude_sum_fine,0,1,64,32768,33279,39683,0.51195,0.02620,0.00120
magnitude_sum_fine,0,1,65,33280,33791,53476,0.50858,0.02606,0.00085
magnitude_sum_fine,0,1,66,33792,34303,94372,0.50447,0.02576,0.00046
magnitude_sum_fine,0,1,67,34304,34560,885257,0.50015,0.02552,0.00002
magnitude_sum_fine,1,0,0,0,511,5527,1.00000,0.00000,0.92723
magnitude_sum_fine,1,0,1,512,1023,7402,1.00000,0.00002,0.66223
magnitude_sum_fine,1,0,2,1024,1535,11888,0.99995,0.00028,0.49031
magnitude_sum_fine,1,0,3,1536,2047,15620,0.99944,0.00106,0.37722
magnitude_sum_fine,1,0,4,2048,2559,18844,0.99728,0.00239,0.30227
magnitude_sum_fine,1,0,5,2560,3071,21193,0.99262,0.00404,0.25135
magnitude_sum_fine,1,0,6,3072,3583,22154,0.98517,0.00590,0.21426
magnitude_sum_fine,1,0,7,3584,4095,23341,0.97539,0.00778,0.18616
magnitude_sum_fine,1,0,8,4096,4607,23660,0.96401,0.00942,0.16451
magnitude_sum_fine,1,0,9,4608,5119,23730,0.95129,0.01100,0.14688
magnitude_sum_fine,1,0,10,5120,5631,24084,0.93757,0.01252,0.13240
magnitude_sum_fine,1,0,11,5632,6143,23547,0.92351,0.01401,0.12032
magnitude_sum_fine,1,0,12,6144,6655,23302,0.90954,0.01519,0.11007
magnitude_sum_fine,1,0,13,6656,7167,22570,0.89538,0.01640,0.10126
magnitude_sum_fine,1,0,14,7168,7679,21943,0.88136,0.01730,0.09353
magnitude_sum_fine,1,0,15,7680,8191,21676,0.86782,0.01847,0.08676
magnitude_sum_fine,1,0,16,8192,8703,20824,0.85436,0.01931,0.08068
magnitude_sum_fine,1,0,17,8704,9215,20650,0.84136,0.02010,0.07535
magnitude_sum_fine,1,0,18,9216,9727,19766,0.82894,0.02087,0.07052
magnitude_sum_fine,1,0,19,9728,10239,19101,0.81657,0.02169,0.06615
magnitude_sum_fine,1,0,20,10240,10751,18907,0.80533,0.02231,0.06230
magnitude_sum_fine,1,0,21,10752,11263,18354,0.79323,0.02256,0.05845
magnitude_sum_fine,1,0,22,11264,11775,17867,0.78214,0.02346,0.05507
magnitude_sum_fine,1,0,23,11776,12287,17640,0.77257,0.02350,0.05237
magnitude_sum_fine,1,0,24,12288,12799,16977,0.76018,0.02429,0.04885
magnitude_sum_fine,1,0,25,12800,13311,16893,0.75335,0.02390,0.04696
magnitude_sum_fine,1,0,26,13312,13823,16140,0.74103,0.02527,0.04388
magnitude_sum_fine,1,0,27,13824,14335,16095,0.73170,0.02432,0.04149
magnitude_sum_fine,1,0,28,14336,14847,15803,0.72763,0.02506,0.04056
magnitude_sum_fine,1,0,29,14848,15359,15234,0.71130,0.02586,0.03678
magnitude_sum_fine,1,0,30,15360,15871,15112,0.70537,0.02531,0.03548
magnitude_sum_fine,1,0,31,15872,16383,14923,0.70252,0.02536,0.03480
magnitude_sum_fine,1,0,32,16384,16895,14746,0.68812,0.02691,0.03172
magnitude_sum_fine,1,0,33,16896,17407,14435,0.67795,0.02561,0.02958
magnitude_sum_fine,1,0,34,17408,17919,14231,0.67579,0.02545,0.02908
magnitude_sum_fine,1,0,35,17920,18431,14219,0.67290,0.02587,0.02854
magnitude_sum_fine,1,0,36,18432,18943,14002,0.65975,0.02722,0.02588
magnitude_sum_fine,1,0,37,18944,19455,14214,0.64684,0.02552,0.02342
magnitude_sum_fine,1,0,38,19456,19967,13889,0.64452,0.02559,0.02296
magnitude_sum_fine,1,0,39,19968,20479,13757,0.64169,0.02540,0.02244
magnitude_sum_fine,1,0,40,20480,20991,14114,0.63874,0.02549,0.02195
magnitude_sum_fine,1,0,41,20992,21503,13608,0.62885,0.02687,0.02016
magnitude_sum_fine,1,0,42,21504,22015,14183,0.61314,0.02566,0.01734
magnitude_sum_fine,1,0,43,22016,22527,13759,0.60965,0.02535,0.01673
magnitude_sum_fine,1,0,44,22528,23039,13918,0.60705,0.02511,0.01628
magnitude_sum_fine,1,0,45,23040,23551,14117,0.60431,0.02504,0.01580
magnitude_sum_fine,1,0,46,23552,24063,14183,0.60121,0.02533,0.01533
magnitude_sum_fine,1,0,47,24064,24575,14522,0.59657,0.02540,0.01460
magnitude_sum_fine,1,0,48,24576,25087,14229,0.58135,0.02559,0.01202
magnitude_sum_fine,1,0,49,25088,25599,14859,0.57336,0.02447,0.01075
magnitude_sum_fine,1,0,50,25600,26111,14872,0.57052,0.02430,0.01036
magnitude_sum_fine,1,0,51,26112,26623,15443,0.56826,0.02415,0.00994
magnitude_sum_fine,1,0,52,26624,27135,15636,0.56540,0.02405,0.00951
magnitude_sum_fine,1,0,53,27136,27647,16092,0.56248,0.02402,0.00906
magnitude_sum_fine,1,0,54,27648,28159,16644,0.55906,0.02407,0.00855
magnitude_sum_fine,1,0,55,28160,28671,16949,0.55232,0.02388,0.00751
magnitude_sum_fine,1,0,56,28672,29183,17604,0.53979,0.02329,0.00566
magnitude_sum_fine,1,0,57,29184,29695,19095,0.53592,0.02296,0.00507
magnitude_sum_fine,1,0,58,29696,30207,19654,0.53307,0.02292,0.00469
magnitude_sum_fine,1,0,59,30208,30719,21126,0.53068,0.02265,0.00429
magnitude_sum_fine,1,0,60,30720,31231,22719,0.52766,0.02257,0.00387
magnitude_sum_fine,1,0,61,31232,31743,24984,0.52446,0.02235,0.00344
magnitude_sum_fine,1,0,62,31744,32255,28281,0.52134,0.02215,0.00297
magnitude_sum_fine,1,0,63,32256,32767,32451,0.51379,0.02195,0.00191
magnitude_sum_fine,1,0,64,32768,33279,39562,0.50866,0.02134,0.00120
magnitude_sum_fine,1,0,65,33280,33791,53580,0.50617,0.02130,0.00085
magnitude_sum_fine,1,0,66,33792,34303,94329,0.50345,0.02115,0.00046
magnitude_sum_fine,1,0,67,34304,34560,885227,0.50014,0.02086,0.00002
magnitude_sum_fine,1,1,0,0,511,5528,1.00000,0.00000,0.92726
magnitude_sum_fine,1,1,1,512,1023,7396,1.00000,0.00002,0.66221
magnitude_sum_fine,1,1,2,1024,1535,11908,0.99996,0.00028,0.49022
magnitude_sum_fine,1,1,3,1536,2047,15595,0.99943,0.00105,0.37719
magnitude_sum_fine,1,1,4,2048,2559,18851,0.99729,0.00238,0.30232
magnitude_sum_fine,1,1,5,2560,3071,21167,0.99264,0.00406,0.25145
magnitude_sum_fine,1,1,6,3072,3583,22191,0.98521,0.00590,0.21433
magnitude_sum_fine,1,1,7,3584,4095,23346,0.97534,0.00777,0.18610
magnitude_sum_fine,1,1,8,4096,4607,23677,0.96396,0.00942,0.16447
magnitude_sum_fine,1,1,9,4608,5119,23679,0.95124,0.01099,0.14687
magnitude_sum_fine,1,1,10,5120,5631,24050,0.93756,0.01251,0.13242
magnitude_sum_fine,1,1,11,5632,6143,23607,0.92355,0.01403,0.12033
magnitude_sum_fine,1,1,12,6144,6655,23299,0.90948,0.01520,0.11009
magnitude_sum_fine,1,1,13,6656,7167,22575,0.89521,0.01645,0.10121
magnitude_sum_fine,1,1,14,7168,7679,21917,0.88131,0.01748,0.09350
magnitude_sum_fine,1,1,15,7680,8191,21609,0.86744,0.01848,0.08673
magnitude_sum_fine,1,1,16,8192,8703,20930,0.85415,0.01946,0.08071
magnitude_sum_fine,1,1,17,8704,9215,20609,0.84083,0.02009,0.07535
magnitude_sum_fine,1,1,18,9216,9727,19846,0.82793,0.02097,0.07049
magnitude_sum_fine,1,1,19,9728,10239,19098,0.81531,0.02191,0.06614
magnitude_sum_fine,1,1,20,10240,10751,18915,0.80390,0.02223,0.06233
magnitude_sum_fine,1,1,21,10752,11263,18336,0.79094,0.02277,0.05840
magnitude_sum_fine,1,1,22,11264,11775,17824,0.77936,0.02389,0.05512
magnitude_sum_fine,1,1,23,11776,12287,17671,0.76896,0.02371,0.05236
magnitude_sum_fine,1,1,24,12288,12799,16995,0.75523,0.02479,0.04889
magnitude_sum_fine,1,1,25,12800,13311,16928,0.74705,0.02442,0.04694
magnitude_sum_fine,1,1,26,13312,13823,16037,0.73313,0.02622,0.04389
magnitude_sum_fine,1,1,27,13824,14335,16117,0.72260,0.02521,0.04156
magnitude_sum_fine,1,1,28,14336,14847,15731,0.71585,0.02627,0.04052
magnitude_sum_fine,1,1,29,14848,15359,15323,0.69778,0.02717,0.03678
magnitude_sum_fine,1,1,30,15360,15871,15086,0.68923,0.02641,0.03546
magnitude_sum_fine,1,1,31,15872,16383,14920,0.68315,0.02734,0.03482
magnitude_sum_fine,1,1,32,16384,16895,14646,0.66549,0.02900,0.03175
magnitude_sum_fine,1,1,33,16896,17407,14532,0.65156,0.02780,0.02959
magnitude_sum_fine,1,1,34,17408,17919,14264,0.64528,0.02832,0.02909
magnitude_sum_fine,1,1,35,17920,18431,14249,0.63799,0.02938,0.02855
magnitude_sum_fine,1,1,36,18432,18943,13919,0.61948,0.03141,0.02586
magnitude_sum_fine,1,1,37,18944,19455,14120,0.60119,0.03011,0.02346
magnitude_sum_fine,1,1,38,19456,19967,13971,0.59328,0.03004,0.02296
magnitude_sum_fine,1,1,39,19968,20479,13823,0.58433,0.03123,0.02246
magnitude_sum_fine,1,1,40,20480,20991,14165,0.57441,0.03170,0.02197
magnitude_sum_fine,1,1,41,20992,21503,13514,0.55721,0.03339,0.02015
magnitude_sum_fine,1,1,42,21504,22015,14095,0.53298,0.03282,0.01735
magnitude_sum_fine,1,1,43,22016,22527,13847,0.52044,0.03342,0.01671
magnitude_sum_fine,1,1,44,22528,23039,13983,0.50847,0.03426,0.01629
magnitude_sum_fine,1,1,45,23040,23551,13904,0.49659,0.03496,0.01582
magnitude_sum_fine,1,1,46,23552,24063,14399,0.48326,0.03513,0.01533
magnitude_sum_fine,1,1,47,24064,24575,14403,0.46792,0.03552,0.01458
magnitude_sum_fine,1,1,48,24576,25087,14362,0.44067,0.03587,0.01207
magnitude_sum_fine,1,1,49,25088,25599,14666,0.41924,0.03611,0.01075
magnitude_sum_fine,1,1,50,25600,26111,15084,0.40429,0.03666,0.01035
magnitude_sum_fine,1,1,51,26112,26623,15348,0.38737,0.03673,0.00994
magnitude_sum_fine,1,1,52,26624,27135,15593,0.36996,0.03729,0.00952
magnitude_sum_fine,1,1,53,27136,27647,16092,0.35247,0.03761,0.00905
magnitude_sum_fine,1,1,54,27648,28159,16742,0.33344,0.03774,0.00856
magnitude_sum_fine,1,1,55,28160,28671,16880,0.30958,0.03657,0.00753
magnitude_sum_fine,1,1,56,28672,29183,17703,0.27897,0.03588,0.00566
magnitude_sum_fine,1,1,57,29184,29695,19027,0.25613,0.03556,0.00507
magnitude_sum_fine,1,1,58,29696,30207,19625,0.23462,0.03535,0.00469
magnitude_sum_fine,1,1,59,30208,30719,21157,0.21229,0.03424,0.00430
magnitude_sum_fine,1,1,60,30720,31231,22713,0.18834,0.03290,0.00386
magnitude_sum_fine,1,1,61,31232,31743,24996,0.16440,0.03175,0.00345
magnitude_sum_fine,1,1,62,31744,32255,28266,0.13916,0.02981,0.00297
magnitude_sum_fine,1,1,63,32256,32767,32363,0.10870,0.02699,0.00191
magnitude_sum_fine,1,1,64,32768,33279,39683,0.08022,0.02371,0.00120
magnitude_sum_fine,1,1,65,33280,33791,53476,0.05329,0.01999,0.00085
magnitude_sum_fine,1,1,66,33792,34303,94372,0.02552,0.01514,0.00046
magnitude_sum_fine,1,1,67,34304,34560,885257,0.00095,0.00357,0.00002
magnitude_sum_equal,0,0,0,0,4342,137481,0.99663,0.00503,0.31869
magnitude_sum_equal,0,0,1,4343,7353,137482,0.96148,0.01934,0.12420
magnitude_sum_equal,0,0,2,7354,10826,137539,0.89380,0.02917,0.07557
magnitude_sum_equal,0,0,3,10827,14997,137526,0.81087,0.03549,0.04818
magnitude_sum_equal,0,0,4,14998,19856,137414,0.71514,0.04296,0.02986
magnitude_sum_equal,0,0,5,19857,24880,137530,0.59733,0.05296,0.01761
magnitude_sum_equal,0,0,6,24881,29276,137527,0.43096,0.06518,0.00885
magnitude_sum_equal,0,0,7,29277,32341,137483,0.24286,0.06203,0.00387
magnitude_sum_equal,0,0,8,32342,33917,137447,0.09266,0.04055,0.00112
magnitude_sum_equal,0,0,9,33918,34450,137394,0.02302,0.01733,0.00032
magnitude_sum_equal,0,0,10,34451,34551,134150,0.00282,0.00515,0.00002
magnitude_sum_equal,0,0,11,34552,34559,48960,0.00005,0.00069,0.00000
magnitude_sum_equal,0,0,12,34560,34560,642067,0.00000,0.00006,0.00000
magnitude_sum_equal,0,1,0,0,4342,137453,0.99663,0.00503,0.31873
magnitude_sum_equal,0,1,1,4343,7353,137516,0.96146,0.01935,0.12419
magnitude_sum_equal,0,1,2,7354,10826,137469,0.89390,0.02917,0.07557
magnitude_sum_equal,0,1,3,10827,14997,137508,0.81235,0.03480,0.04820
magnitude_sum_equal,0,1,4,14998,19856,137591,0.72611,0.03827,0.02986
magnitude_sum_equal,0,1,5,19857,24880,137478,0.64887,0.03675,0.01761
magnitude_sum_equal,0,1,6,24881,29276,137427,0.58112,0.03255,0.00885
magnitude_sum_equal,0,1,7,29277,32341,137495,0.53716,0.02838,0.00387
magnitude_sum_equal,0,1,8,32342,33917,137619,0.51106,0.02652,0.00112
magnitude_sum_equal,0,1,9,33918,34450,137220,0.50316,0.02568,0.00032
magnitude_sum_equal,0,1,10,34451,34551,134238,0.50020,0.02551,0.00002
magnitude_sum_equal,0,1,11,34552,34559,48655,0.49994,0.02544,0.00000
magnitude_sum_equal,0,1,12,34560,34560,642331,0.49998,0.02551,0.00000
magnitude_sum_equal,1,0,0,0,4342,137481,0.98911,0.01202,0.31869
magnitude_sum_equal,1,0,1,4343,7353,137482,0.92486,0.02696,0.12420
magnitude_sum_equal,1,0,2,7354,10826,137539,0.84020,0.03176,0.07557
magnitude_sum_equal,1,0,3,10827,14997,137526,0.75670,0.03312,0.04818
magnitude_sum_equal,1,0,4,14998,19856,137414,0.67871,0.03354,0.02986
magnitude_sum_equal,1,0,5,19857,24880,137530,0.61426,0.03083,0.01761
magnitude_sum_equal,1,0,6,24881,29276,137527,0.56092,0.02654,0.00885
magnitude_sum_equal,1,0,7,29277,32341,137483,0.52757,0.02311,0.00387
magnitude_sum_equal,1,0,8,32342,33917,137447,0.50802,0.02159,0.00112
magnitude_sum_equal,1,0,9,33918,34450,137394,0.50249,0.02103,0.00032
magnitude_sum_equal,1,0,10,34451,34551,134150,0.50030,0.02086,0.00002
magnitude_sum_equal,1,0,11,34552,34559,48960,0.50005,0.02094,0.00000
magnitude_sum_equal,1,0,12,34560,34560,642067,0.49998,0.02085,0.00000
magnitude_sum_equal,1,1,0,0,4342,137453,0.98911,0.01203,0.31873
magnitude_sum_equal,1,1,1,4343,7353,137516,0.92481,0.02701,0.12419
magnitude_sum_equal,1,1,2,7354,10826,137469,0.83950,0.03216,0.07557
magnitude_sum_equal,1,1,3,10827,14997,137508,0.75050,0.03583,0.04820
magnitude_sum_equal,1,1,4,14998,19856,137591,0.64899,0.04359,0.02986
magnitude_sum_equal,1,1,5,19857,24880,137478,0.52122,0.05416,0.01761
magnitude_sum_equal,1,1,6,24881,29276,137427,0.35541,0.06094,0.00885
magnitude_sum_equal,1,1,7,29277,32341,137495,0.18926,0.05217,0.00387
magnitude_sum_equal,1,1,8,32342,33917,137619,0.06955,0.03180,0.00112
magnitude_sum_equal,1,1,9,33918,34450,137220,0.01694,0.01336,0.00032
magnitude_sum_equal,1,1,10,34451,34551,134238,0.00207,0.00401,0.00002
magnitude_sum_equal,1,1,11,34552,34559,48655,0.00004,0.00056,0.00000
magnitude_sum_equal,1,1,12,34560,34560,642331,0.00000,0.00004,0.00000
noise_weight_equal,0,0,0,1,750,137367,0.99660,0.00511,0.31870
noise_weight_equal,0,0,1,751,1653,137624,0.96143,0.01957,0.12427
noise_weight_equal,0,0,2,1654,2759,137480,0.89382,0.02944,0.07562
noise_weight_equal,0,0,3,2760,4135,137442,0.81100,0.03559,0.04822
noise_weight_equal,0,0,4,4136,5923,137570,0.71493,0.04327,0.02983
noise_weight_equal,0,0,5,5924,8298,137495,0.59703,0.05410,0.01762
noise_weight_equal,0,0,6,8299,11544,137508,0.43025,0.06767,0.00884
noise_weight_equal,0,0,7,11545,16074,137492,0.24276,0.06540,0.00388
noise_weight_equal,0,0,8,16075,22465,137505,0.09308,0.04371,0.00112
noise_weight_equal,0,0,9,22466,31609,137515,0.02350,0.01897,0.00033
noise_weight_equal,0,0,10,31610,45054,137498,0.00299,0.00574,0.00003
noise_weight_equal,0,0,11,45055,65220,137504,0.00017,0.00126,0.00000
noise_weight_equal,0,0,12,65221,65534,1684,0.00002,0.00041,0.00000
noise_weight_equal,0,0,13,65535,65535,548316,0.00000,0.00007,0.00000
noise_weight_equal,0,1,0,1,750,137367,0.99659,0.00512,0.31871
noise_weight_equal,0,1,1,751,1653,137624,0.96140,0.01958,0.12426
noise_weight_equal,0,1,2,1654,2759,137480,0.89390,0.02945,0.07560
noise_weight_equal,0,1,3,2760,4135,137442,0.81242,0.03493,0.04823
noise_weight_equal,0,1,4,4136,5923,137570,0.72594,0.03848,0.02984
noise_weight_equal,0,1,5,5924,8298,137495,0.64897,0.03715,0.01763
noise_weight_equal,0,1,6,8299,11544,137508,0.58102,0.03285,0.00884
noise_weight_equal,0,1,7,11545,16074,137492,0.53724,0.02853,0.00388
noise_weight_equal,0,1,8,16075,22465,137505,0.51105,0.02660,0.00112
noise_weight_equal,0,1,9,22466,31609,137515,0.50322,0.02571,0.00032
noise_weight_equal,0,1,10,31610,45054,137498,0.50027,0.02552,0.00003
noise_weight_equal,0,1,11,45055,65220,137504,0.49991,0.02548,0.00000
noise_weight_equal,0,1,12,65221,65534,1684,0.49965,0.02541,0.00000
noise_weight_equal,0,1,13,65535,65535,548316,0.49999,0.02551,0.00000
noise_weight_equal,1,0,0,1,750,137367,0.98905,0.01216,0.31870
noise_weight_equal,1,0,1,751,1653,137624,0.92483,0.02729,0.12427
noise_weight_equal,1,0,2,1654,2759,137480,0.84026,0.03204,0.07562
noise_weight_equal,1,0,3,2760,4135,137442,0.75680,0.03323,0.04822
noise_weight_equal,1,0,4,4136,5923,137570,0.67859,0.03371,0.02983
noise_weight_equal,1,0,5,5924,8298,137495,0.61433,0.03109,0.01762
noise_weight_equal,1,0,6,8299,11544,137508,0.56082,0.02673,0.00884
noise_weight_equal,1,0,7,11545,16074,137492,0.52766,0.02321,0.00388
noise_weight_equal,1,0,8,16075,22465,137505,0.50805,0.02168,0.00112
noise_weight_equal,1,0,9,22466,31609,137515,0.50250,0.02101,0.00033
noise_weight_equal,1,0,10,31610,45054,137498,0.50030,0.02088,0.00003
noise_weight_equal,1,0,11,45055,65220,137504,0.50004,0.02087,0.00000
noise_weight_equal,1,0,12,65221,65534,1684,0.50057,0.02098,0.00000
noise_weight_equal,1,0,13,65535,65535,548316,0.49998,0.02085,0.00000
noise_weight_equal,1,1,0,1,750,137367,0.98905,0.01217,0.31871
noise_weight_equal,1,1,1,751,1653,137624,0.92478,0.02733,0.12426
noise_weight_equal,1,1,2,1654,2759,137480,0.83953,0.03244,0.07560
noise_weight_equal,1,1,3,2760,4135,137442,0.75059,0.03590,0.04823
noise_weight_equal,1,1,4,4136,5923,137570,0.64877,0.04388,0.02984
noise_weight_equal,1,1,5,5924,8298,137495,0.52096,0.05533,0.01763
noise_weight_equal,1,1,6,8299,11544,137508,0.35487,0.06324,0.00884
noise_weight_equal,1,1,7,11545,16074,137492,0.18923,0.05499,0.00388
noise_weight_equal,1,1,8,16075,22465,137505,0.06994,0.03423,0.00112
noise_weight_equal,1,1,9,22466,31609,137515,0.01733,0.01457,0.00032
noise_weight_equal,1,1,10,31610,45054,137498,0.00219,0.00442,0.00003
noise_weight_equal,1,1,11,45055,65220,137504,0.00012,0.00097,0.00000
noise_weight_equal,1,1,12,65221,65534,1684,0.00001,0.00030,0.00000
noise_weight_equal,1,1,13,65535,65535,548316,0.00000,0.00006,0.00000
