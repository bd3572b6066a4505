# written by fhevidence from tests/cases/fer_long.cfg, modulation 2, SNRs 6 8 10 12 14 16 18 20 22 24 26 dB, 50 chunks of 2000 codewords per code and SNR, 4400000 copies
figure,code,word,bin,low,high,count,mean_fraction,sd_fraction,zero_fraction
magnitude_sum,0,0,0,0,2047,57881,1.00000,0.00010,0.57905
magnitude_sum,0,0,1,2048,4095,83497,0.99717,0.00389,0.25606
magnitude_sum,0,0,2,4096,6143,80335,0.97584,0.01264,0.14426
magnitude_sum,0,0,3,6144,8191,73153,0.93767,0.01832,0.09973
magnitude_sum,0,0,4,8192,10239,66942,0.89617,0.02182,0.07600
magnitude_sum,0,0,5,10240,12287,62118,0.85713,0.02420,0.06103
magnitude_sum,0,0,6,12288,14335,60029,0.82007,0.02638,0.05028
magnitude_sum,0,0,7,14336,16383,61438,0.78295,0.02809,0.04165
magnitude_sum,0,0,8,16384,18431,64701,0.74246,0.03068,0.03409
magnitude_sum,0,0,9,18432,20479,67709,0.70046,0.03287,0.02790
magnitude_sum,0,0,10,20480,22527,69006,0.64997,0.03473,0.02207
magnitude_sum,0,0,11,22528,24575,72530,0.59023,0.03708,0.01701
magnitude_sum,0,0,12,24576,26623,74512,0.51561,0.04158,0.01240
magnitude_sum,0,0,13,26624,28671,79573,0.42665,0.04933,0.00864
magnitude_sum,0,0,14,28672,30719,90106,0.32308,0.05329,0.00575
magnitude_sum,0,0,15,30720,34560,1136470,0.03248,0.06454,0.00046
magnitude_sum,0,1,0,0,2047,57882,1.00000,0.00010,0.57905
magnitude_sum,0,1,1,2048,4095,83470,0.99718,0.00387,0.25607
magnitude_sum,0,1,2,4096,6143,80328,0.97589,0.01263,0.14427
magnitude_sum,0,1,3,6144,8191,73179,0.93764,0.01830,0.09975
magnitude_sum,0,1,4,8192,10239,66991,0.89634,0.02184,0.07599
magnitude_sum,0,1,5,10240,12287,62167,0.85755,0.02412,0.06102
magnitude_sum,0,1,6,12288,14335,59936,0.82135,0.02621,0.05025
magnitude_sum,0,1,7,14336,16383,61496,0.78615,0.02779,0.04166
magnitude_sum,0,1,8,16384,18431,64604,0.74990,0.02965,0.03409
magnitude_sum,0,1,9,18432,20479,67862,0.71577,0.03061,0.02790
magnitude_sum,0,1,10,20480,22527,68883,0.67993,0.03060,0.02207
magnitude_sum,0,1,11,22528,24575,72594,0.64517,0.03017,0.01701
magnitude_sum,0,1,12,24576,26623,74508,0.61036,0.03006,0.01239
magnitude_sum,0,1,13,26624,28671,79501,0.57928,0.03107,0.00863
magnitude_sum,0,1,14,28672,30719,90081,0.55443,0.03001,0.00575
magnitude_sum,0,1,15,30720,34560,1136518,0.50448,0.02729,0.00046
magnitude_sum,1,0,0,0,2047,57881,0.99993,0.00037,0.57905
magnitude_sum,1,0,1,2048,4095,83497,0.98968,0.00923,0.25606
magnitude_sum,1,0,2,4096,6143,80335,0.94626,0.01908,0.14426
magnitude_sum,1,0,3,6144,8191,73153,0.89136,0.02201,0.09973
magnitude_sum,1,0,4,8192,10239,66942,0.84216,0.02338,0.07600
magnitude_sum,1,0,5,10240,12287,62118,0.80081,0.02445,0.06103
magnitude_sum,1,0,6,12288,14335,60029,0.76493,0.02521,0.05028
magnitude_sum,1,0,7,14336,16383,61438,0.73168,0.02580,0.04165
magnitude_sum,1,0,8,16384,18431,64701,0.69913,0.02676,0.03409
magnitude_sum,1,0,9,18432,20479,67709,0.66959,0.02695,0.02790
magnitude_sum,1,0,10,20480,22527,69006,0.63944,0.02634,0.02207
magnitude_sum,1,0,11,22528,24575,72530,0.61113,0.02560,0.01701
magnitude_sum,1,0,12,24576,26623,74512,0.58364,0.02508,0.01240
magnitude_sum,1,0,13,26624,28671,79573,0.55968,0.02545,0.00864
magnitude_sum,1,0,14,28672,30719,90106,0.54063,0.02447,0.00575
magnitude_sum,1,0,15,30720,34560,1136470,0.50331,0.02206,0.00046
magnitude_sum,1,1,0,0,2047,57882,0.99993,0.00038,0.57905
magnitude_sum,1,1,1,2048,4095,83470,0.98970,0.00918,0.25607
magnitude_sum,1,1,2,4096,6143,80328,0.94626,0.01911,0.14427
magnitude_sum,1,1,3,6144,8191,73179,0.89112,0.02208,0.09975
magnitude_sum,1,1,4,8192,10239,66991,0.84085,0.02358,0.07599
magnitude_sum,1,1,5,10240,12287,62167,0.79738,0.02494,0.06102
magnitude_sum,1,1,6,12288,14335,59936,0.75800,0.02606,0.05025
magnitude_sum,1,1,7,14336,16383,61496,0.71889,0.02728,0.04166
magnitude_sum,1,1,8,16384,18431,64604,0.67622,0.02942,0.03409
magnitude_sum,1,1,9,18432,20479,67862,0.63039,0.03172,0.02790
magnitude_sum,1,1,10,20480,22527,68883,0.57575,0.03394,0.02207
magnitude_sum,1,1,11,22528,24575,72594,0.51218,0.03664,0.01701
magnitude_sum,1,1,12,24576,26623,74508,0.43590,0.04039,0.01239
magnitude_sum,1,1,13,26624,28671,79501,0.35003,0.04528,0.00863
magnitude_sum,1,1,14,28672,30719,90081,0.25670,0.04636,0.00575
magnitude_sum,1,1,15,30720,34560,1136518,0.02467,0.04974,0.00046
magnitude_sum_fine,0,0,0,0,511,7894,1.00000,0.00000,0.92056
magnitude_sum_fine,0,0,1,512,1023,12613,1.00000,0.00000,0.66528
magnitude_sum_fine,0,0,2,1024,1535,19523,1.00000,0.00002,0.52487
magnitude_sum_fine,0,0,3,1536,2047,17851,0.99999,0.00018,0.42636
magnitude_sum_fine,0,0,4,2048,2559,19959,0.99983,0.00067,0.33643
magnitude_sum_fine,0,0,5,2560,3071,21643,0.99903,0.00165,0.27175
magnitude_sum_fine,0,0,6,3072,3583,22075,0.99683,0.00301,0.22512
magnitude_sum_fine,0,0,7,3584,4095,19820,0.99285,0.00455,0.19246
magnitude_sum_fine,0,0,8,4096,4607,20678,0.98743,0.00617,0.16900
magnitude_sum_fine,0,0,9,4608,5119,21189,0.98015,0.00785,0.14956
magnitude_sum_fine,0,0,10,5120,5631,19333,0.97177,0.00932,0.13416
magnitude_sum_fine,0,0,11,5632,6143,19135,0.96266,0.01083,0.12185
magnitude_sum_fine,0,0,12,6144,6655,19374,0.95272,0.01229,0.11140
magnitude_sum_fine,0,0,13,6656,7167,18437,0.94233,0.01359,0.10246
magnitude_sum_fine,0,0,14,7168,7679,17738,0.93216,0.01496,0.09514
magnitude_sum_fine,0,0,15,7680,8191,17604,0.92176,0.01596,0.08868
magnitude_sum_fine,0,0,16,8192,8703,17394,0.91112,0.01714,0.08289
magnitude_sum_fine,0,0,17,8704,9215,16703,0.90073,0.01826,0.07788
magnitude_sum_fine,0,0,18,9216,9727,16567,0.89097,0.01905,0.07345
magnitude_sum_fine,0,0,19,9728,10239,16278,0.88081,0.02024,0.06933
magnitude_sum_fine,0,0,20,10240,10751,15958,0.87135,0.02070,0.06577
magnitude_sum_fine,0,0,21,10752,11263,15427,0.86175,0.02121,0.06239
magnitude_sum_fine,0,0,22,11264,11775,15585,0.85241,0.02212,0.05939
magnitude_sum_fine,0,0,23,11776,12287,15148,0.84231,0.02263,0.05634
magnitude_sum_fine,0,0,24,12288,12799,14963,0.83382,0.02356,0.05383
magnitude_sum_fine,0,0,25,12800,13311,15271,0.82496,0.02396,0.05147
magnitude_sum_fine,0,0,26,13312,13823,14886,0.81413,0.02471,0.04870
magnitude_sum_fine,0,0,27,13824,14335,14909,0.80721,0.02514,0.04707
magnitude_sum_fine,0,0,28,14336,14847,15297,0.79547,0.02590,0.04431
magnitude_sum_fine,0,0,29,14848,15359,15175,0.78902,0.02605,0.04287
magnitude_sum_fine,0,0,30,15360,15871,15450,0.77652,0.02655,0.04022
magnitude_sum_fine,0,0,31,15872,16383,15516,0.77104,0.02688,0.03927
magnitude_sum_fine,0,0,32,16384,16895,15767,0.75602,0.02769,0.03635
magnitude_sum_fine,0,0,33,16896,17407,16290,0.75037,0.02777,0.03543
magnitude_sum_fine,0,0,34,17408,17919,15946,0.73843,0.02935,0.03338
magnitude_sum_fine,0,0,35,17920,18431,16698,0.72580,0.02866,0.03132
magnitude_sum_fine,0,0,36,18432,18943,16698,0.72036,0.02920,0.03071
magnitude_sum_fine,0,0,37,18944,19455,16720,0.70315,0.03078,0.02805
magnitude_sum_fine,0,0,38,19456,19967,17150,0.69241,0.03018,0.02671
magnitude_sum_fine,0,0,39,19968,20479,17141,0.68650,0.03081,0.02622
magnitude_sum_fine,0,0,40,20480,20991,16850,0.66743,0.03243,0.02369
magnitude_sum_fine,0,0,41,20992,21503,17428,0.65307,0.03178,0.02213
magnitude_sum_fine,0,0,42,21504,22015,17112,0.64542,0.03225,0.02169
magnitude_sum_fine,0,0,43,22016,22527,17616,0.63461,0.03393,0.02083
magnitude_sum_fine,0,0,44,22528,23039,17902,0.60848,0.03371,0.01795
magnitude_sum_fine,0,0,45,23040,23551,18015,0.59580,0.03395,0.01720
magnitude_sum_fine,0,0,46,23552,24063,18401,0.58570,0.03472,0.01681
magnitude_sum_fine,0,0,47,24064,24575,18212,0.57136,0.03557,0.01612
magnitude_sum_fine,0,0,48,24576,25087,18171,0.54068,0.03649,0.01339
magnitude_sum_fine,0,0,49,25088,25599,18581,0.52322,0.03636,0.01252
magnitude_sum_fine,0,0,50,25600,26111,18989,0.50823,0.03817,0.01210
magnitude_sum_fine,0,0,51,26112,26623,18771,0.49128,0.03844,0.01163
magnitude_sum_fine,0,0,52,26624,27135,19153,0.47032,0.03920,0.01084
magnitude_sum_fine,0,0,53,27136,27647,19609,0.43555,0.03932,0.00854
magnitude_sum_fine,0,0,54,27648,28159,20124,0.41303,0.03994,0.00787
magnitude_sum_fine,0,0,55,28160,28671,20687,0.39101,0.04036,0.00746
magnitude_sum_fine,0,0,56,28672,29183,20957,0.36802,0.04059,0.00700
magnitude_sum_fine,0,0,57,29184,29695,22411,0.34371,0.04050,0.00654
magnitude_sum_fine,0,0,58,29696,30207,22723,0.31239,0.04024,0.00560
magnitude_sum_fine,0,0,59,30208,30719,24015,0.27471,0.03935,0.00406
magnitude_sum_fine,0,0,60,30720,31231,25699,0.24510,0.03862,0.00360
magnitude_sum_fine,0,0,61,31232,31743,27998,0.21531,0.03729,0.00322
magnitude_sum_fine,0,0,62,31744,32255,31207,0.18388,0.03581,0.00281
magnitude_sum_fine,0,0,63,32256,32767,35665,0.15012,0.03339,0.00235
magnitude_sum_fine,0,0,64,32768,33279,42733,0.11045,0.03007,0.00144
magnitude_sum_fine,0,0,65,33280,33791,57235,0.07213,0.02548,0.00081
magnitude_sum_fine,0,0,66,33792,34303,99485,0.03470,0.01952,0.00044
magnitude_sum_fine,0,0,67,34304,34560,816448,0.00146,0.00495,0.00002
magnitude_sum_fine,0,1,0,0,511,7903,1.00000,0.00000,0.92041
magnitude_sum_fine,0,1,1,512,1023,12633,1.00000,0.00000,0.66504
magnitude_sum_fine,0,1,2,1024,1535,19525,1.00000,0.00003,0.52471
magnitude_sum_fine,0,1,3,1536,2047,17821,0.99999,0.00018,0.42624
magnitude_sum_fine,0,1,4,2048,2559,19972,0.99983,0.00067,0.33639
magnitude_sum_fine,0,1,5,2560,3071,21655,0.99902,0.00165,0.27165
magnitude_sum_fine,0,1,6,3072,3583,22032,0.99685,0.00301,0.22511
magnitude_sum_fine,0,1,7,3584,4095,19811,0.99288,0.00450,0.19247
magnitude_sum_fine,0,1,8,4096,4607,20716,0.98748,0.00612,0.16897
magnitude_sum_fine,0,1,9,4608,5119,21205,0.98020,0.00779,0.14951
magnitude_sum_fine,0,1,10,5120,5631,19255,0.97172,0.00938,0.13417
magnitude_sum_fine,0,1,11,5632,6143,19152,0.96277,0.01085,0.12192
magnitude_sum_fine,0,1,12,6144,6655,19416,0.95271,0.01226,0.11139
magnitude_sum_fine,0,1,13,6656,7167,18396,0.94225,0.01366,0.10251
magnitude_sum_fine,0,1,14,7168,7679,17828,0.93212,0.01475,0.09512
magnitude_sum_fine,0,1,15,7680,8191,17539,0.92175,0.01601,0.08869
magnitude_sum_fine,0,1,16,8192,8703,17405,0.91120,0.01730,0.08288
magnitude_sum_fine,0,1,17,8704,9215,16701,0.90103,0.01809,0.07785
magnitude_sum_fine,0,1,18,9216,9727,16519,0.89104,0.01927,0.07345
magnitude_sum_fine,0,1,19,9728,10239,16366,0.88110,0.02019,0.06935
magnitude_sum_fine,0,1,20,10240,10751,15880,0.87145,0.02082,0.06575
magnitude_sum_fine,0,1,21,10752,11263,15448,0.86226,0.02119,0.06243
magnitude_sum_fine,0,1,22,11264,11775,15598,0.85286,0.02201,0.05938
magnitude_sum_fine,0,1,23,11776,12287,15241,0.84309,0.02270,0.05632
magnitude_sum_fine,0,1,24,12288,12799,14878,0.83465,0.02355,0.05381
magnitude_sum_fine,0,1,25,12800,13311,15177,0.82599,0.02413,0.05142
magnitude_sum_fine,0,1,26,13312,13823,15014,0.81570,0.02467,0.04871
magnitude_sum_fine,0,1,27,13824,14335,14867,0.80900,0.02494,0.04705
magnitude_sum_fine,0,1,28,14336,14847,15328,0.79796,0.02574,0.04435
magnitude_sum_fine,0,1,29,14848,15359,15137,0.79190,0.02602,0.04288
magnitude_sum_fine,0,1,30,15360,15871,15400,0.77972,0.02647,0.04019
magnitude_sum_fine,0,1,31,15872,16383,15631,0.77534,0.02676,0.03927
magnitude_sum_fine,0,1,32,16384,16895,15730,0.76165,0.02735,0.03636
magnitude_sum_fine,0,1,33,16896,17407,16227,0.75697,0.02745,0.03543
magnitude_sum_fine,0,1,34,17408,17919,15977,0.74627,0.02864,0.03339
magnitude_sum_fine,0,1,35,17920,18431,16670,0.73542,0.02792,0.03133
magnitude_sum_fine,0,1,36,18432,18943,16574,0.73243,0.02804,0.03073
magnitude_sum_fine,0,1,37,18944,19455,17001,0.71660,0.02960,0.02804
magnitude_sum_fine,0,1,38,19456,19967,17014,0.70867,0.02885,0.02670
magnitude_sum_fine,0,1,39,19968,20479,17273,0.70595,0.02885,0.02621
magnitude_sum_fine,0,1,40,20480,20991,16802,0.69059,0.03057,0.02368
magnitude_sum_fine,0,1,41,20992,21503,17413,0.68044,0.02938,0.02213
magnitude_sum_fine,0,1,42,21504,22015,17067,0.67754,0.02949,0.02170
magnitude_sum_fine,0,1,43,22016,22527,17601,0.67157,0.02986,0.02083
magnitude_sum_fine,0,1,44,22528,23039,17929,0.65194,0.03000,0.01796
magnitude_sum_fine,0,1,45,23040,23551,18035,0.64651,0.02941,0.01720
magnitude_sum_fine,0,1,46,23552,24063,18356,0.64382,0.02973,0.01679
magnitude_sum_fine,0,1,47,24064,24575,18274,0.63857,0.03002,0.01612
magnitude_sum_fine,0,1,48,24576,25087,18135,0.61819,0.03004,0.01338
magnitude_sum_fine,0,1,49,25088,25599,18669,0.61151,0.02936,0.01252
magnitude_sum_fine,0,1,50,25600,26111,18896,0.60787,0.02952,0.01209
magnitude_sum_fine,0,1,51,26112,26623,18808,0.60418,0.02956,0.01163
magnitude_sum_fine,0,1,52,26624,27135,19082,0.59776,0.02941,0.01084
magnitude_sum_fine,0,1,53,27136,27647,19564,0.57852,0.02946,0.00854
magnitude_sum_fine,0,1,54,27648,28159,20187,0.57295,0.02866,0.00786
magnitude_sum_fine,0,1,55,28160,28671,20668,0.56912,0.02887,0.00744
magnitude_sum_fine,0,1,56,28672,29183,21018,0.56560,0.02859,0.00700
magnitude_sum_fine,0,1,57,29184,29695,22300,0.56183,0.02816,0.00655
magnitude_sum_fine,0,1,58,29696,30207,22800,0.55293,0.02844,0.00560
magnitude_sum_fine,0,1,59,30208,30719,23963,0.53919,0.02770,0.00406
magnitude_sum_fine,0,1,60,30720,31231,25783,0.53461,0.02722,0.00360
magnitude_sum_fine,0,1,61,31232,31743,27953,0.53111,0.02732,0.00322
magnitude_sum_fine,0,1,62,31744,32255,31234,0.52728,0.02705,0.00281
magnitude_sum_fine,0,1,63,32256,32767,35712,0.52303,0.02678,0.00235
magnitude_sum_fine,0,1,64,32768,33279,42565,0.51423,0.02667,0.00144
magnitude_sum_fine,0,1,65,33280,33791,57361,0.50807,0.02581,0.00081
magnitude_sum_fine,0,1,66,33792,34303,99558,0.50436,0.02582,0.00044
magnitude_sum_fine,0,1,67,34304,34560,816352,0.50019,0.02551,0.00002
magnitude_sum_fine,1,0,0,0,511,7894,1.00000,0.00000,0.92056
magnitude_sum_fine,1,0,1,512,1023,12613,1.00000,0.00002,0.66528
magnitude_sum_fine,1,0,2,1024,1535,19523,0.99998,0.00017,0.52487
magnitude_sum_fine,1,0,3,1536,2047,17851,0.99979,0.00062,0.42636
magnitude_sum_fine,1,0,4,2048,2559,19959,0.99852,0.00174,0.33643
magnitude_sum_fine,1,0,5,2560,3071,21643,0.99476,0.00342,0.27175
magnitude_sum_fine,1,0,6,3072,3583,22075,0.98760,0.00539,0.22512
magnitude_sum_fine,1,0,7,3584,4095,19820,0.97755,0.00719,0.19246
magnitude_sum_fine,1,0,8,4096,4607,20678,0.96620,0.00895,0.16900
magnitude_sum_fine,1,0,9,4608,5119,21189,0.95275,0.01076,0.14956
magnitude_sum_fine,1,0,10,5120,5631,19333,0.93890,0.01213,0.13416
magnitude_sum_fine,1,0,11,5632,6143,19135,0.92496,0.01339,0.12185
magnitude_sum_fine,1,0,12,6144,6655,19374,0.91095,0.01468,0.11140
magnitude_sum_fine,1,0,13,6656,7167,18437,0.89690,0.01595,0.10246
magnitude_sum_fine,1,0,14,7168,7679,17738,0.88394,0.01679,0.09514
magnitude_sum_fine,1,0,15,7680,8191,17604,0.87147,0.01791,0.08868
magnitude_sum_fine,1,0,16,8192,8703,17394,0.85896,0.01866,0.08289
magnitude_sum_fine,1,0,17,8704,9215,16703,0.84710,0.01944,0.07788
magnitude_sum_fine,1,0,18,9216,9727,16567,0.83615,0.02004,0.07345
magnitude_sum_fine,1,0,19,9728,10239,16278,0.82525,0.02076,0.06933
magnitude_sum_fine,1,0,20,10240,10751,15958,0.81542,0.02121,0.06577
magnitude_sum_fine,1,0,21,10752,11263,15427,0.80522,0.02162,0.06239
magnitude_sum_fine,1,0,22,11264,11775,15585,0.79597,0.02215,0.05939
magnitude_sum_fine,1,0,23,11776,12287,15148,0.78593,0.02253,0.05634
magnitude_sum_fine,1,0,24,12288,12799,14963,0.77768,0.02304,0.05383
magnitude_sum_fine,1,0,25,12800,13311,15271,0.76921,0.02329,0.05147
magnitude_sum_fine,1,0,26,13312,13823,14886,0.75938,0.02346,0.04870
magnitude_sum_fine,1,0,27,13824,14335,14909,0.75329,0.02392,0.04707
magnitude_sum_fine,1,0,28,14336,14847,15297,0.74223,0.02418,0.04431
magnitude_sum_fine,1,0,29,14848,15359,15175,0.73679,0.02437,0.04287
magnitude_sum_fine,1,0,30,15360,15871,15450,0.72608,0.02467,0.04022
magnitude_sum_fine,1,0,31,15872,16383,15516,0.72183,0.02466,0.03927
magnitude_sum_fine,1,0,32,16384,16895,15767,0.70948,0.02510,0.03635
magnitude_sum_fine,1,0,33,16896,17407,16290,0.70527,0.02488,0.03543
magnitude_sum_fine,1,0,34,17408,17919,15946,0.69598,0.02578,0.03338
magnitude_sum_fine,1,0,35,17920,18431,16698,0.68639,0.02515,0.03132
magnitude_sum_fine,1,0,36,18432,18943,16698,0.68347,0.02514,0.03071
magnitude_sum_fine,1,0,37,18944,19455,16720,0.67046,0.02603,0.02805
magnitude_sum_fine,1,0,38,19456,19967,17150,0.66361,0.02550,0.02671
magnitude_sum_fine,1,0,39,19968,20479,17141,0.66120,0.02546,0.02622
magnitude_sum_fine,1,0,40,20480,20991,16850,0.64791,0.02642,0.02369
magnitude_sum_fine,1,0,41,20992,21503,17428,0.63973,0.02551,0.02213
magnitude_sum_fine,1,0,42,21504,22015,17112,0.63750,0.02538,0.02169
magnitude_sum_fine,1,0,43,22016,22527,17616,0.63293,0.02581,0.02083
magnitude_sum_fine,1,0,44,22528,23039,17902,0.61643,0.02553,0.01795
magnitude_sum_fine,1,0,45,23040,23551,18015,0.61236,0.02510,0.01720
magnitude_sum_fine,1,0,46,23552,24063,18401,0.61011,0.02526,0.01681
magnitude_sum_fine,1,0,47,24064,24575,18212,0.60573,0.02533,0.01612
magnitude_sum_fine,1,0,48,24576,25087,18171,0.58953,0.02495,0.01339
magnitude_sum_fine,1,0,49,25088,25599,18581,0.58426,0.02480,0.01252
magnitude_sum_fine,1,0,50,25600,26111,18989,0.58186,0.02469,0.01210
magnitude_sum_fine,1,0,51,26112,26623,18771,0.57913,0.02473,0.01163
magnitude_sum_fine,1,0,52,26624,27135,19153,0.57382,0.02466,0.01084
magnitude_sum_fine,1,0,53,27136,27647,19609,0.55912,0.02411,0.00854
magnitude_sum_fine,1,0,54,27648,28159,20124,0.55458,0.02379,0.00787
magnitude_sum_fine,1,0,55,28160,28671,20687,0.55206,0.02363,0.00746
magnitude_sum_fine,1,0,56,28672,29183,20957,0.54887,0.02359,0.00700
magnitude_sum_fine,1,0,57,29184,29695,22411,0.54634,0.02340,0.00654
magnitude_sum_fine,1,0,58,29696,30207,22723,0.53948,0.02353,0.00560
magnitude_sum_fine,1,0,59,30208,30719,24015,0.52920,0.02248,0.00406
magnitude_sum_fine,1,0,60,30720,31231,25699,0.52568,0.02246,0.00360
magnitude_sum_fine,1,0,61,31232,31743,27998,0.52301,0.02225,0.00322
magnitude_sum_fine,1,0,62,31744,32255,31207,0.52030,0.02205,0.00281
magnitude_sum_fine,1,0,63,32256,32767,35665,0.51687,0.02196,0.00235
magnitude_sum_fine,1,0,64,32768,33279,42733,0.51016,0.02179,0.00144
magnitude_sum_fine,1,0,65,33280,33791,57235,0.50573,0.02132,0.00081
magnitude_sum_fine,1,0,66,33792,34303,99485,0.50319,0.02109,0.00044
magnitude_sum_fine,1,0,67,34304,34560,816448,0.50017,0.02082,0.00002
magnitude_sum_fine,1,1,0,0,511,7903,1.00000,0.00000,0.92041
magnitude_sum_fine,1,1,1,512,1023,12633,1.00000,0.00000,0.66504
magnitude_sum_fine,1,1,2,1024,1535,19525,0.99998,0.00017,0.52471
magnitude_sum_fine,1,1,3,1536,2047,17821,0.99978,0.00064,0.42624
magnitude_sum_fine,1,1,4,2048,2559,19972,0.99853,0.00173,0.33639
magnitude_sum_fine,1,1,5,2560,3071,21655,0.99473,0.00344,0.27165
magnitude_sum_fine,1,1,6,3072,3583,22032,0.98759,0.00537,0.22511
magnitude_sum_fine,1,1,7,3584,4095,19811,0.97767,0.00717,0.19247
magnitude_sum_fine,1,1,8,4096,4607,20716,0.96628,0.00886,0.16897
magnitude_sum_fine,1,1,9,4608,5119,21205,0.95270,0.01074,0.14951
magnitude_sum_fine,1,1,10,5120,5631,19255,0.93891,0.01209,0.13417
magnitude_sum_fine,1,1,11,5632,6143,19152,0.92485,0.01340,0.12192
magnitude_sum_fine,1,1,12,6144,6655,19416,0.91080,0.01470,0.11139
magnitude_sum_fine,1,1,13,6656,7167,18396,0.89674,0.01602,0.10251
magnitude_sum_fine,1,1,14,7168,7679,17828,0.88380,0.01672,0.09512
magnitude_sum_fine,1,1,15,7680,8191,17539,0.87090,0.01781,0.08869
magnitude_sum_fine,1,1,16,8192,8703,17405,0.85792,0.01874,0.08288
magnitude_sum_fine,1,1,17,8704,9215,16701,0.84604,0.01940,0.07785
magnitude_sum_fine,1,1,18,9216,9727,16519,0.83485,0.02005,0.07345
magnitude_sum_fine,1,1,19,9728,10239,16366,0.82345,0.02089,0.06935
magnitude_sum_fine,1,1,20,10240,10751,15880,0.81262,0.02125,0.06575
magnitude_sum_fine,1,1,21,10752,11263,15448,0.80239,0.02185,0.06243
magnitude_sum_fine,1,1,22,11264,11775,15598,0.79230,0.02251,0.05938
magnitude_sum_fine,1,1,23,11776,12287,15241,0.78164,0.02286,0.05632
magnitude_sum_fine,1,1,24,12288,12799,14878,0.77227,0.02337,0.05381
magnitude_sum_fine,1,1,25,12800,13311,15177,0.76315,0.02365,0.05142
magnitude_sum_fine,1,1,26,13312,13823,15014,0.75195,0.02386,0.04871
magnitude_sum_fine,1,1,27,13824,14335,14867,0.74456,0.02443,0.04705
magnitude_sum_fine,1,1,28,14336,14847,15328,0.73245,0.02471,0.04435
magnitude_sum_fine,1,1,29,14848,15359,15137,0.72492,0.02522,0.04288
magnitude_sum_fine,1,1,30,15360,15871,15400,0.71218,0.02545,0.04019
magnitude_sum_fine,1,1,31,15872,16383,15631,0.70638,0.02568,0.03927
magnitude_sum_fine,1,1,32,16384,16895,15730,0.69101,0.02621,0.03636
magnitude_sum_fine,1,1,33,16896,17407,16227,0.68425,0.02604,0.03543
magnitude_sum_fine,1,1,34,17408,17919,15977,0.67187,0.02747,0.03339
magnitude_sum_fine,1,1,35,17920,18431,16670,0.65861,0.02692,0.03133
magnitude_sum_fine,1,1,36,18432,18943,16574,0.65153,0.02750,0.03073
magnitude_sum_fine,1,1,37,18944,19455,17001,0.63419,0.02884,0.02804
magnitude_sum_fine,1,1,38,19456,19967,17014,0.62238,0.02851,0.02670
magnitude_sum_fine,1,1,39,19968,20479,17273,0.61428,0.02904,0.02621
magnitude_sum_fine,1,1,40,20480,20991,16802,0.59509,0.03089,0.02368
magnitude_sum_fine,1,1,41,20992,21503,17413,0.58021,0.03029,0.02213
magnitude_sum_fine,1,1,42,21504,22015,17067,0.57053,0.03083,0.02170
magnitude_sum_fine,1,1,43,22016,22527,17601,0.55793,0.03237,0.02083
magnitude_sum_fine,1,1,44,22528,23039,17929,0.53300,0.03246,0.01796
magnitude_sum_fine,1,1,45,23040,23551,18035,0.51901,0.03275,0.01720
magnitude_sum_fine,1,1,46,23552,24063,18356,0.50618,0.03355,0.01679
magnitude_sum_fine,1,1,47,24064,24575,18274,0.49105,0.03402,0.01612
magnitude_sum_fine,1,1,48,24576,25087,18135,0.46218,0.03496,0.01338
magnitude_sum_fine,1,1,49,25088,25599,18669,0.44415,0.03526,0.01252
magnitude_sum_fine,1,1,50,25600,26111,18896,0.42764,0.03607,0.01209
magnitude_sum_fine,1,1,51,26112,26623,18808,0.41069,0.03613,0.01163
magnitude_sum_fine,1,1,52,26624,27135,19082,0.38983,0.03651,0.01084
magnitude_sum_fine,1,1,53,27136,27647,19564,0.35899,0.03613,0.00854
magnitude_sum_fine,1,1,54,27648,28159,20187,0.33761,0.03663,0.00786
magnitude_sum_fine,1,1,55,28160,28671,20668,0.31693,0.03640,0.00744
magnitude_sum_fine,1,1,56,28672,29183,21018,0.29576,0.03629,0.00700
magnitude_sum_fine,1,1,57,29184,29695,22300,0.27397,0.03599,0.00655
magnitude_sum_fine,1,1,58,29696,30207,22800,0.24709,0.03498,0.00560
magnitude_sum_fine,1,1,59,30208,30719,23963,0.21551,0.03397,0.00406
magnitude_sum_fine,1,1,60,30720,31231,25783,0.19065,0.03301,0.00360
magnitude_sum_fine,1,1,61,31232,31743,27953,0.16595,0.03127,0.00322
magnitude_sum_fine,1,1,62,31744,32255,31234,0.14056,0.02978,0.00281
magnitude_sum_fine,1,1,63,32256,32767,35712,0.11364,0.02728,0.00235
magnitude_sum_fine,1,1,64,32768,33279,42565,0.08307,0.02432,0.00144
magnitude_sum_fine,1,1,65,33280,33791,57361,0.05373,0.02021,0.00081
magnitude_sum_fine,1,1,66,33792,34303,99558,0.02563,0.01521,0.00044
magnitude_sum_fine,1,1,67,34304,34560,816352,0.00107,0.00376,0.00002
magnitude_sum_equal,0,0,0,0,3999,137451,0.99854,0.00299,0.39419
magnitude_sum_equal,0,0,1,4000,7612,137578,0.96368,0.02140,0.12962
magnitude_sum_equal,0,0,2,7613,11899,137451,0.88690,0.03069,0.07279
magnitude_sum_equal,0,0,3,11900,16535,137483,0.80328,0.03479,0.04647
magnitude_sum_equal,0,0,4,16536,20774,137489,0.71629,0.03913,0.03026
magnitude_sum_equal,0,0,5,20775,24739,137511,0.61279,0.04664,0.01891
magnitude_sum_equal,0,0,6,24740,28403,137494,0.47304,0.05946,0.01055
magnitude_sum_equal,0,0,7,28404,31433,137472,0.30582,0.06542,0.00529
magnitude_sum_equal,0,0,8,31434,33390,137481,0.14813,0.05068,0.00216
magnitude_sum_equal,0,0,9,33391,34274,137497,0.04715,0.02619,0.00056
magnitude_sum_equal,0,0,10,34275,34523,136436,0.00931,0.01005,0.00013
magnitude_sum_equal,0,0,11,34524,34559,118514,0.00075,0.00257,0.00001
magnitude_sum_equal,0,0,12,34560,34560,570143,0.00000,0.00004,0.00000
magnitude_sum_equal,0,1,0,0,3999,137461,0.99854,0.00297,0.39416
magnitude_sum_equal,0,1,1,4000,7612,137484,0.96370,0.02140,0.12964
magnitude_sum_equal,0,1,2,7613,11899,137535,0.88717,0.03055,0.07281
magnitude_sum_equal,0,1,3,11900,16535,137527,0.80549,0.03392,0.04646
magnitude_sum_equal,0,1,4,16536,20774,137475,0.72870,0.03522,0.03025
magnitude_sum_equal,0,1,5,20775,24739,137530,0.65826,0.03463,0.01891
magnitude_sum_equal,0,1,6,24740,28403,137471,0.59515,0.03350,0.01055
magnitude_sum_equal,0,1,7,28404,31433,137491,0.55009,0.03102,0.00529
magnitude_sum_equal,0,1,8,31434,33390,137513,0.52113,0.02764,0.00216
magnitude_sum_equal,0,1,9,33391,34274,137411,0.50561,0.02585,0.00056
magnitude_sum_equal,0,1,10,34275,34523,136471,0.50129,0.02561,0.00013
magnitude_sum_equal,0,1,11,34524,34559,118453,0.50010,0.02558,0.00001
magnitude_sum_equal,0,1,12,34560,34560,570178,0.49999,0.02548,0.00000
magnitude_sum_equal,1,0,0,0,3999,137451,0.99447,0.00800,0.39419
magnitude_sum_equal,1,0,1,4000,7612,137578,0.92851,0.03072,0.12962
magnitude_sum_equal,1,0,2,7613,11899,137451,0.83260,0.03282,0.07279
magnitude_sum_equal,1,0,3,11900,16535,137483,0.75000,0.03208,0.04647
magnitude_sum_equal,1,0,4,16536,20774,137489,0.68079,0.03107,0.03026
magnitude_sum_equal,1,0,5,20775,24739,137511,0.62180,0.02921,0.01891
magnitude_sum_equal,1,0,6,24740,28403,137494,0.57188,0.02741,0.01055
magnitude_sum_equal,1,0,7,28404,31433,137472,0.53739,0.02513,0.00529
magnitude_sum_equal,1,0,8,31434,33390,137481,0.51550,0.02252,0.00216
magnitude_sum_equal,1,0,9,33391,34274,137497,0.50402,0.02123,0.00056
magnitude_sum_equal,1,0,10,34275,34523,136436,0.50096,0.02086,0.00013
magnitude_sum_equal,1,0,11,34524,34559,118514,0.50008,0.02084,0.00001
magnitude_sum_equal,1,0,12,34560,34560,570143,0.50003,0.02080,0.00000
magnitude_sum_equal,1,1,0,0,3999,137461,0.99447,0.00797,0.39416
magnitude_sum_equal,1,1,1,4000,7612,137484,0.92846,0.03078,0.12964
magnitude_sum_equal,1,1,2,7613,11899,137535,0.83078,0.03371,0.07281
magnitude_sum_equal,1,1,3,11900,16535,137527,0.74031,0.03513,0.04646
magnitude_sum_equal,1,1,4,16536,20774,137475,0.64766,0.03942,0.03025
magnitude_sum_equal,1,1,5,20775,24739,137530,0.53621,0.04739,0.01891
magnitude_sum_equal,1,1,6,24740,28403,137471,0.39463,0.05669,0.01055
magnitude_sum_equal,1,1,7,28404,31433,137491,0.24224,0.05640,0.00529
magnitude_sum_equal,1,1,8,31434,33390,137513,0.11247,0.04060,0.00216
magnitude_sum_equal,1,1,9,33391,34274,137411,0.03496,0.02029,0.00056
magnitude_sum_equal,1,1,10,34275,34523,136471,0.00684,0.00780,0.00013
magnitude_sum_equal,1,1,11,34524,34559,118453,0.00056,0.00202,0.00001
magnitude_sum_equal,1,1,12,34560,34560,570178,0.00000,0.00003,0.00000
noise_weight_equal,0,0,0,1,602,137482,0.99853,0.00302,0.39408
noise_weight_equal,0,0,1,603,1319,137341,0.96368,0.02146,0.12969
noise_weight_equal,0,0,2,1320,2198,137567,0.88701,0.03081,0.07286
noise_weight_equal,0,0,3,2199,3306,137582,0.80330,0.03488,0.04648
noise_weight_equal,0,0,4,3307,4729,137455,0.71628,0.03923,0.03026
noise_weight_equal,0,0,5,4730,6616,137503,0.61265,0.04697,0.01891
noise_weight_equal,0,0,6,6617,9200,137567,0.47233,0.06095,0.01053
noise_weight_equal,0,0,7,9201,12792,137487,0.30537,0.06826,0.00529
noise_weight_equal,0,0,8,12793,17894,137488,0.14828,0.05378,0.00217
noise_weight_equal,0,0,9,17895,25173,137514,0.04756,0.02830,0.00057
noise_weight_equal,0,0,10,25174,35885,137508,0.00964,0.01111,0.00013
noise_weight_equal,0,0,11,35886,51960,137505,0.00086,0.00289,0.00001
noise_weight_equal,0,0,12,51961,65534,81798,0.00005,0.00066,0.00000
noise_weight_equal,0,0,13,65535,65535,468203,0.00000,0.00006,0.00000
noise_weight_equal,0,1,0,1,602,137482,0.99853,0.00301,0.39407
noise_weight_equal,0,1,1,603,1319,137341,0.96368,0.02149,0.12969
noise_weight_equal,0,1,2,1320,2198,137567,0.88725,0.03070,0.07285
noise_weight_equal,0,1,3,2199,3306,137582,0.80554,0.03402,0.04647
noise_weight_equal,0,1,4,3307,4729,137455,0.72876,0.03526,0.03027
noise_weight_equal,0,1,5,4730,6616,137503,0.65824,0.03468,0.01891
noise_weight_equal,0,1,6,6617,9200,137567,0.59497,0.03370,0.01053
noise_weight_equal,0,1,7,9201,12792,137487,0.55012,0.03131,0.00529
noise_weight_equal,0,1,8,12793,17894,137488,0.52118,0.02778,0.00217
noise_weight_equal,0,1,9,17895,25173,137514,0.50572,0.02590,0.00057
noise_weight_equal,0,1,10,25174,35885,137508,0.50133,0.02560,0.00013
noise_weight_equal,0,1,11,35886,51960,137505,0.50009,0.02553,0.00001
noise_weight_equal,0,1,12,51961,65534,81798,0.50006,0.02545,0.00000
noise_weight_equal,0,1,13,65535,65535,468203,0.49998,0.02550,0.00000
noise_weight_equal,1,0,0,1,602,137482,0.99444,0.00807,0.39408
noise_weight_equal,1,0,1,603,1319,137341,0.92854,0.03082,0.12969
noise_weight_equal,1,0,2,1320,2198,137567,0.83273,0.03299,0.07286
noise_weight_equal,1,0,3,2199,3306,137582,0.75005,0.03216,0.04648
noise_weight_equal,1,0,4,3307,4729,137455,0.68080,0.03109,0.03026
noise_weight_equal,1,0,5,4730,6616,137503,0.62179,0.02924,0.01891
noise_weight_equal,1,0,6,6617,9200,137567,0.57174,0.02756,0.01053
noise_weight_equal,1,0,7,9201,12792,137487,0.53741,0.02533,0.00529
noise_weight_equal,1,0,8,12793,17894,137488,0.51555,0.02260,0.00217
noise_weight_equal,1,0,9,17895,25173,137514,0.50404,0.02121,0.00057
noise_weight_equal,1,0,10,25174,35885,137508,0.50100,0.02090,0.00013
noise_weight_equal,1,0,11,35886,51960,137505,0.50012,0.02085,0.00001
noise_weight_equal,1,0,12,51961,65534,81798,0.49995,0.02079,0.00000
noise_weight_equal,1,0,13,65535,65535,468203,0.50004,0.02080,0.00000
noise_weight_equal,1,1,0,1,602,137482,0.99445,0.00804,0.39407
noise_weight_equal,1,1,1,603,1319,137341,0.92847,0.03088,0.12969
noise_weight_equal,1,1,2,1320,2198,137567,0.83086,0.03385,0.07285
noise_weight_equal,1,1,3,2199,3306,137582,0.74035,0.03527,0.04647
noise_weight_equal,1,1,4,3307,4729,137455,0.64772,0.03951,0.03027
noise_weight_equal,1,1,5,4730,6616,137503,0.53610,0.04768,0.01891
noise_weight_equal,1,1,6,6617,9200,137567,0.39404,0.05804,0.01053
noise_weight_equal,1,1,7,9201,12792,137487,0.24200,0.05879,0.00529
noise_weight_equal,1,1,8,12793,17894,137488,0.11270,0.04300,0.00217
noise_weight_equal,1,1,9,17895,25173,137514,0.03530,0.02185,0.00057
noise_weight_equal,1,1,10,25174,35885,137508,0.00708,0.00853,0.00013
noise_weight_equal,1,1,11,35886,51960,137505,0.00064,0.00226,0.00001
noise_weight_equal,1,1,12,51961,65534,81798,0.00004,0.00051,0.00000
noise_weight_equal,1,1,13,65535,65535,468203,0.00000,0.00005,0.00000
