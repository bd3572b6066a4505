# written by fhevidence from tests/cases/fer_long.cfg, modulation 1, SNRs 12 14 16 18 20 22 24 26 28 30 32 dB, 50 chunks of 2000 codewords per code and SNR, 4400000 copies
figure,code,word,bin,low,high,count,mean_fraction,sd_fraction,zero_fraction
magnitude_sum,0,0,0,0,2047,53334,1.00000,0.00004,0.63545
magnitude_sum,0,0,1,2048,4095,59567,0.99848,0.00254,0.27874
magnitude_sum,0,0,2,4096,6143,56460,0.98428,0.00943,0.16175
magnitude_sum,0,0,3,6144,8191,53321,0.95496,0.01510,0.11384
magnitude_sum,0,0,4,8192,10239,51210,0.91989,0.01890,0.08757
magnitude_sum,0,0,5,10240,12287,53212,0.88333,0.02213,0.07031
magnitude_sum,0,0,6,12288,14335,57099,0.84554,0.02492,0.05735
magnitude_sum,0,0,7,14336,16383,61121,0.80654,0.02705,0.04699
magnitude_sum,0,0,8,16384,18431,64189,0.76678,0.02901,0.03860
magnitude_sum,0,0,9,18432,20479,70498,0.72418,0.03158,0.03140
magnitude_sum,0,0,10,20480,22527,78645,0.67559,0.03418,0.02505
magnitude_sum,0,0,11,22528,24575,84712,0.61459,0.03782,0.01907
magnitude_sum,0,0,12,24576,26623,90645,0.54237,0.04297,0.01420
magnitude_sum,0,0,13,26624,28671,96138,0.44851,0.04689,0.00972
magnitude_sum,0,0,14,28672,30719,105266,0.33350,0.05084,0.00594
magnitude_sum,0,0,15,30720,34560,1164583,0.03578,0.06842,0.00051
magnitude_sum,0,1,0,0,2047,53324,1.00000,0.00005,0.63553
magnitude_sum,0,1,1,2048,4095,59624,0.99847,0.00256,0.27870
magnitude_sum,0,1,2,4096,6143,56430,0.98425,0.00949,0.16172
magnitude_sum,0,1,3,6144,8191,53301,0.95497,0.01510,0.11384
magnitude_sum,0,1,4,8192,10239,51212,0.91996,0.01885,0.08756
magnitude_sum,0,1,5,10240,12287,53281,0.88377,0.02187,0.07032
magnitude_sum,0,1,6,12288,14335,57053,0.84665,0.02463,0.05734
magnitude_sum,0,1,7,14336,16383,61070,0.80930,0.02673,0.04700
magnitude_sum,0,1,8,16384,18431,64174,0.77258,0.02844,0.03860
magnitude_sum,0,1,9,18432,20479,70491,0.73592,0.03017,0.03140
magnitude_sum,0,1,10,20480,22527,78674,0.69899,0.03105,0.02505
magnitude_sum,0,1,11,22528,24575,84746,0.65978,0.03154,0.01907
magnitude_sum,0,1,12,24576,26623,90474,0.62438,0.03169,0.01421
magnitude_sum,0,1,13,26624,28671,96298,0.58859,0.03001,0.00972
magnitude_sum,0,1,14,28672,30719,105283,0.55615,0.02875,0.00594
magnitude_sum,0,1,15,30720,34560,1164565,0.50495,0.02757,0.00051
magnitude_sum,1,0,0,0,2047,53334,0.99997,0.00025,0.63545
magnitude_sum,1,0,1,2048,4095,59567,0.99284,0.00684,0.27874
magnitude_sum,1,0,2,4096,6143,56460,0.95942,0.01552,0.16175
magnitude_sum,1,0,3,6144,8191,53321,0.91303,0.01924,0.11384
magnitude_sum,1,0,4,8192,10239,51210,0.86812,0.02123,0.08757
magnitude_sum,1,0,5,10240,12287,53212,0.82736,0.02295,0.07031
magnitude_sum,1,0,6,12288,14335,57099,0.78888,0.02439,0.05735
magnitude_sum,1,0,7,14336,16383,61121,0.75242,0.02534,0.04699
magnitude_sum,1,0,8,16384,18431,64189,0.71880,0.02606,0.03860
magnitude_sum,1,0,9,18432,20479,70498,0.68640,0.02686,0.03140
magnitude_sum,1,0,10,20480,22527,78645,0.65499,0.02697,0.02505
magnitude_sum,1,0,11,22528,24575,84712,0.62273,0.02682,0.01907
magnitude_sum,1,0,12,24576,26623,90645,0.59451,0.02627,0.01420
magnitude_sum,1,0,13,26624,28671,96138,0.56660,0.02483,0.00972
magnitude_sum,1,0,14,28672,30719,105266,0.54187,0.02365,0.00594
magnitude_sum,1,0,15,30720,34560,1164583,0.50366,0.02226,0.00051
magnitude_sum,1,1,0,0,2047,53324,0.99997,0.00025,0.63553
magnitude_sum,1,1,1,2048,4095,59624,0.99284,0.00684,0.27870
magnitude_sum,1,1,2,4096,6143,56430,0.95935,0.01554,0.16172
magnitude_sum,1,1,3,6144,8191,53301,0.91255,0.01948,0.11384
magnitude_sum,1,1,4,8192,10239,51212,0.86673,0.02149,0.08756
magnitude_sum,1,1,5,10240,12287,53281,0.82401,0.02340,0.07032
magnitude_sum,1,1,6,12288,14335,57053,0.78229,0.02529,0.05734
magnitude_sum,1,1,7,14336,16383,61070,0.74041,0.02665,0.04700
magnitude_sum,1,1,8,16384,18431,64174,0.69840,0.02818,0.03860
magnitude_sum,1,1,9,18432,20479,70491,0.65267,0.03054,0.03140
magnitude_sum,1,1,10,20480,22527,78674,0.60026,0.03307,0.02505
magnitude_sum,1,1,11,22528,24575,84746,0.53544,0.03701,0.01907
magnitude_sum,1,1,12,24576,26623,90474,0.46054,0.04151,0.01421
magnitude_sum,1,1,13,26624,28671,96298,0.36921,0.04390,0.00972
magnitude_sum,1,1,14,28672,30719,105283,0.26544,0.04465,0.00594
magnitude_sum,1,1,15,30720,34560,1164565,0.02719,0.05274,0.00051
magnitude_sum_fine,0,0,0,0,511,10286,1.00000,0.00000,0.91279
magnitude_sum_fine,0,0,1,512,1023,14454,1.00000,0.00000,0.69172
magnitude_sum_fine,0,0,2,1024,1535,14730,1.00000,0.00000,0.55462
magnitude_sum_fine,0,0,3,1536,2047,13864,1.00000,0.00008,0.45689
magnitude_sum_fine,0,0,4,2048,2559,14259,0.99994,0.00038,0.36205
magnitude_sum_fine,0,0,5,2560,3071,14177,0.99959,0.00105,0.29718
magnitude_sum_fine,0,0,6,3072,3583,15525,0.99848,0.00204,0.25023
magnitude_sum_fine,0,0,7,3584,4095,15606,0.99615,0.00330,0.21426
magnitude_sum_fine,0,0,8,4096,4607,14839,0.99235,0.00467,0.18773
magnitude_sum_fine,0,0,9,4608,5119,14054,0.98759,0.00600,0.16756
magnitude_sum_fine,0,0,10,5120,5631,13648,0.98168,0.00723,0.15152
magnitude_sum_fine,0,0,11,5632,6143,13919,0.97489,0.00863,0.13822
magnitude_sum_fine,0,0,12,6144,6655,13988,0.96735,0.00991,0.12684
magnitude_sum_fine,0,0,13,6656,7167,13390,0.95899,0.01130,0.11699
magnitude_sum_fine,0,0,14,7168,7679,13083,0.95033,0.01229,0.10865
magnitude_sum_fine,0,0,15,7680,8191,12860,0.94199,0.01335,0.10170
magnitude_sum_fine,0,0,16,8192,8703,12833,0.93343,0.01449,0.09549
magnitude_sum_fine,0,0,17,8704,9215,12863,0.92451,0.01553,0.08985
magnitude_sum_fine,0,0,18,9216,9727,12864,0.91531,0.01636,0.08475
magnitude_sum_fine,0,0,19,9728,10239,12650,0.90611,0.01724,0.08008
magnitude_sum_fine,0,0,20,10240,10751,12812,0.89748,0.01829,0.07600
magnitude_sum_fine,0,0,21,10752,11263,13208,0.88853,0.01893,0.07219
magnitude_sum_fine,0,0,22,11264,11775,13585,0.87908,0.01986,0.06849
magnitude_sum_fine,0,0,23,11776,12287,13607,0.86919,0.02063,0.06495
magnitude_sum_fine,0,0,24,12288,12799,13742,0.86052,0.02142,0.06189
magnitude_sum_fine,0,0,25,12800,13311,14008,0.85071,0.02209,0.05880
magnitude_sum_fine,0,0,26,13312,13823,14707,0.84066,0.02269,0.05592
magnitude_sum_fine,0,0,27,13824,14335,14642,0.83145,0.02344,0.05314
magnitude_sum_fine,0,0,28,14336,14847,14799,0.82112,0.02405,0.05047
magnitude_sum_fine,0,0,29,14848,15359,15291,0.81171,0.02461,0.04814
magnitude_sum_fine,0,0,30,15360,15871,15421,0.80212,0.02499,0.04589
magnitude_sum_fine,0,0,31,15872,16383,15610,0.79202,0.02545,0.04365
magnitude_sum_fine,0,0,32,16384,16895,15575,0.78154,0.02603,0.04140
magnitude_sum_fine,0,0,33,16896,17407,16319,0.77250,0.02672,0.03971
magnitude_sum_fine,0,0,34,17408,17919,15921,0.76184,0.02682,0.03756
magnitude_sum_fine,0,0,35,17920,18431,16374,0.75185,0.02753,0.03585
magnitude_sum_fine,0,0,36,18432,18943,17068,0.74223,0.02747,0.03419
magnitude_sum_fine,0,0,37,18944,19455,17076,0.72953,0.02882,0.03210
magnitude_sum_fine,0,0,38,19456,19967,18135,0.72081,0.02819,0.03089
magnitude_sum_fine,0,0,39,19968,20479,18219,0.70563,0.02991,0.02863
magnitude_sum_fine,0,0,40,20480,20991,19149,0.69673,0.02962,0.02762
magnitude_sum_fine,0,0,41,20992,21503,19336,0.68101,0.03097,0.02555
magnitude_sum_fine,0,0,42,21504,22015,20121,0.66921,0.03043,0.02422
magnitude_sum_fine,0,0,43,22016,22527,20039,0.65658,0.03218,0.02295
magnitude_sum_fine,0,0,44,22528,23039,20931,0.63678,0.03165,0.02081
magnitude_sum_fine,0,0,45,23040,23551,21292,0.62791,0.03236,0.02041
magnitude_sum_fine,0,0,46,23552,24063,21194,0.60412,0.03388,0.01801
magnitude_sum_fine,0,0,47,24064,24575,21295,0.58989,0.03368,0.01709
magnitude_sum_fine,0,0,48,24576,25087,21754,0.57791,0.03483,0.01662
magnitude_sum_fine,0,0,49,25088,25599,22444,0.54822,0.03625,0.01410
magnitude_sum_fine,0,0,50,25600,26111,23035,0.53084,0.03614,0.01333
magnitude_sum_fine,0,0,51,26112,26623,23412,0.51510,0.03737,0.01291
magnitude_sum_fine,0,0,52,26624,27135,23377,0.48516,0.03898,0.01105
magnitude_sum_fine,0,0,53,27136,27647,23682,0.45856,0.03833,0.00974
magnitude_sum_fine,0,0,54,27648,28159,24292,0.43781,0.03912,0.00932
magnitude_sum_fine,0,0,55,28160,28671,24787,0.41482,0.03974,0.00882
magnitude_sum_fine,0,0,56,28672,29183,24642,0.37748,0.03975,0.00692
magnitude_sum_fine,0,0,57,29184,29695,25996,0.34818,0.03982,0.00609
magnitude_sum_fine,0,0,58,29696,30207,26876,0.32120,0.04000,0.00565
magnitude_sum_fine,0,0,59,30208,30719,27752,0.29261,0.04033,0.00520
magnitude_sum_fine,0,0,60,30720,31231,29103,0.25821,0.03894,0.00431
magnitude_sum_fine,0,0,61,31232,31743,31585,0.21800,0.03702,0.00302
magnitude_sum_fine,0,0,62,31744,32255,34754,0.18521,0.03595,0.00263
magnitude_sum_fine,0,0,63,32256,32767,39279,0.15148,0.03333,0.00222
magnitude_sum_fine,0,0,64,32768,33279,47198,0.11511,0.03042,0.00173
magnitude_sum_fine,0,0,65,33280,33791,61168,0.07345,0.02577,0.00084
magnitude_sum_fine,0,0,66,33792,34303,106002,0.03491,0.01953,0.00042
magnitude_sum_fine,0,0,67,34304,34560,815494,0.00154,0.00510,0.00002
magnitude_sum_fine,0,1,0,0,511,10314,1.00000,0.00000,0.91244
magnitude_sum_fine,0,1,1,512,1023,14442,1.00000,0.00000,0.69156
magnitude_sum_fine,0,1,2,1024,1535,14713,1.00000,0.00003,0.55458
magnitude_sum_fine,0,1,3,1536,2047,13855,1.00000,0.00008,0.45697
magnitude_sum_fine,0,1,4,2048,2559,14269,0.99994,0.00039,0.36207
magnitude_sum_fine,0,1,5,2560,3071,14179,0.99958,0.00105,0.29713
magnitude_sum_fine,0,1,6,3072,3583,15531,0.99848,0.00205,0.25029
magnitude_sum_fine,0,1,7,3584,4095,15645,0.99609,0.00331,0.21418
magnitude_sum_fine,0,1,8,4096,4607,14872,0.99245,0.00465,0.18766
magnitude_sum_fine,0,1,9,4608,5119,13984,0.98750,0.00599,0.16752
magnitude_sum_fine,0,1,10,5120,5631,13634,0.98165,0.00728,0.15149
magnitude_sum_fine,0,1,11,5632,6143,13940,0.97480,0.00870,0.13823
magnitude_sum_fine,0,1,12,6144,6655,13892,0.96735,0.00993,0.12690
magnitude_sum_fine,0,1,13,6656,7167,13525,0.95900,0.01122,0.11700
magnitude_sum_fine,0,1,14,7168,7679,12989,0.95034,0.01239,0.10862
magnitude_sum_fine,0,1,15,7680,8191,12895,0.94208,0.01341,0.10172
magnitude_sum_fine,0,1,16,8192,8703,12831,0.93333,0.01435,0.09545
magnitude_sum_fine,0,1,17,8704,9215,12903,0.92460,0.01538,0.08986
magnitude_sum_fine,0,1,18,9216,9727,12865,0.91516,0.01657,0.08469
magnitude_sum_fine,0,1,19,9728,10239,12613,0.90650,0.01738,0.08012
magnitude_sum_fine,0,1,20,10240,10751,12861,0.89758,0.01780,0.07600
magnitude_sum_fine,0,1,21,10752,11263,13081,0.88885,0.01903,0.07221
magnitude_sum_fine,0,1,22,11264,11775,13684,0.87967,0.01972,0.06851
magnitude_sum_fine,0,1,23,11776,12287,13655,0.87001,0.02051,0.06498
magnitude_sum_fine,0,1,24,12288,12799,13642,0.86106,0.02126,0.06186
magnitude_sum_fine,0,1,25,12800,13311,13993,0.85173,0.02207,0.05879
magnitude_sum_fine,0,1,26,13312,13823,14737,0.84222,0.02254,0.05594
magnitude_sum_fine,0,1,27,13824,14335,14681,0.83288,0.02318,0.05315
magnitude_sum_fine,0,1,28,14336,14847,14758,0.82315,0.02387,0.05050
magnitude_sum_fine,0,1,29,14848,15359,15309,0.81408,0.02442,0.04813
magnitude_sum_fine,0,1,30,15360,15871,15370,0.80505,0.02521,0.04590
magnitude_sum_fine,0,1,31,15872,16383,15633,0.79571,0.02528,0.04366
magnitude_sum_fine,0,1,32,16384,16895,15668,0.78567,0.02602,0.04139
magnitude_sum_fine,0,1,33,16896,17407,16268,0.77769,0.02678,0.03971
magnitude_sum_fine,0,1,34,17408,17919,15904,0.76822,0.02644,0.03757
magnitude_sum_fine,0,1,35,17920,18431,16334,0.75918,0.02728,0.03584
magnitude_sum_fine,0,1,36,18432,18943,17034,0.75117,0.02723,0.03419
magnitude_sum_fine,0,1,37,18944,19455,17283,0.74002,0.02823,0.03210
magnitude_sum_fine,0,1,38,19456,19967,17949,0.73315,0.02787,0.03088
magnitude_sum_fine,0,1,39,19968,20479,18225,0.72051,0.02877,0.02864
magnitude_sum_fine,0,1,40,20480,20991,19183,0.71441,0.02837,0.02760
magnitude_sum_fine,0,1,41,20992,21503,19312,0.70224,0.02965,0.02556
magnitude_sum_fine,0,1,42,21504,22015,20183,0.69437,0.02889,0.02424
magnitude_sum_fine,0,1,43,22016,22527,19996,0.68571,0.02989,0.02293
magnitude_sum_fine,0,1,44,22528,23039,20936,0.67224,0.02903,0.02082
magnitude_sum_fine,0,1,45,23040,23551,21211,0.66907,0.02949,0.02040
magnitude_sum_fine,0,1,46,23552,24063,21364,0.65206,0.03002,0.01800
magnitude_sum_fine,0,1,47,24064,24575,21235,0.64597,0.02956,0.01708
magnitude_sum_fine,0,1,48,24576,25087,21829,0.64272,0.02979,0.01662
magnitude_sum_fine,0,1,49,25088,25599,22460,0.62384,0.03018,0.01409
magnitude_sum_fine,0,1,50,25600,26111,22913,0.61768,0.02970,0.01333
magnitude_sum_fine,0,1,51,26112,26623,23272,0.61430,0.02939,0.01291
magnitude_sum_fine,0,1,52,26624,27135,23547,0.59953,0.03006,0.01107
magnitude_sum_fine,0,1,53,27136,27647,23686,0.58886,0.02912,0.00974
magnitude_sum_fine,0,1,54,27648,28159,24272,0.58544,0.02891,0.00932
magnitude_sum_fine,0,1,55,28160,28671,24793,0.58104,0.02882,0.00882
magnitude_sum_fine,0,1,56,28672,29183,24635,0.56458,0.02879,0.00692
magnitude_sum_fine,0,1,57,29184,29695,26005,0.55733,0.02825,0.00609
magnitude_sum_fine,0,1,58,29696,30207,26828,0.55374,0.02809,0.00566
magnitude_sum_fine,0,1,59,30208,30719,27815,0.54990,0.02791,0.00520
magnitude_sum_fine,0,1,60,30720,31231,29116,0.54129,0.02806,0.00430
magnitude_sum_fine,0,1,61,31232,31743,31550,0.52923,0.02709,0.00302
magnitude_sum_fine,0,1,62,31744,32255,34736,0.52573,0.02690,0.00263
magnitude_sum_fine,0,1,63,32256,32767,39353,0.52186,0.02656,0.00223
magnitude_sum_fine,0,1,64,32768,33279,47137,0.51711,0.02639,0.00173
magnitude_sum_fine,0,1,65,33280,33791,61240,0.50838,0.02613,0.00084
magnitude_sum_fine,0,1,66,33792,34303,105935,0.50413,0.02576,0.00042
magnitude_sum_fine,0,1,67,34304,34560,815498,0.50016,0.02553,0.00002
magnitude_sum_fine,1,0,0,0,511,10286,1.00000,0.00000,0.91279
magnitude_sum_fine,1,0,1,512,1023,14454,1.00000,0.00002,0.69172
magnitude_sum_fine,1,0,2,1024,1535,14730,0.99999,0.00011,0.55462
magnitude_sum_fine,1,0,3,1536,2047,13864,0.99989,0.00046,0.45689
magnitude_sum_fine,1,0,4,2048,2559,14259,0.99908,0.00133,0.36205
magnitude_sum_fine,1,0,5,2560,3071,14177,0.99673,0.00257,0.29718
magnitude_sum_fine,1,0,6,3072,3583,15525,0.99195,0.00417,0.25023
magnitude_sum_fine,1,0,7,3584,4095,15606,0.98448,0.00579,0.21426
magnitude_sum_fine,1,0,8,4096,4607,14839,0.97522,0.00728,0.18773
magnitude_sum_fine,1,0,9,4608,5119,14054,0.96491,0.00870,0.16756
magnitude_sum_fine,1,0,10,5120,5631,13648,0.95395,0.01008,0.15152
magnitude_sum_fine,1,0,11,5632,6143,13919,0.94240,0.01133,0.13822
magnitude_sum_fine,1,0,12,6144,6655,13988,0.93038,0.01242,0.12684
magnitude_sum_fine,1,0,13,6656,7167,13390,0.91821,0.01372,0.11699
magnitude_sum_fine,1,0,14,7168,7679,13083,0.90664,0.01464,0.10865
magnitude_sum_fine,1,0,15,7680,8191,12860,0.89524,0.01550,0.10170
magnitude_sum_fine,1,0,16,8192,8703,12833,0.88424,0.01634,0.09549
magnitude_sum_fine,1,0,17,8704,9215,12863,0.87330,0.01732,0.08985
magnitude_sum_fine,1,0,18,9216,9727,12864,0.86269,0.01796,0.08475
magnitude_sum_fine,1,0,19,9728,10239,12650,0.85203,0.01848,0.08008
magnitude_sum_fine,1,0,20,10240,10751,12812,0.84249,0.01919,0.07600
magnitude_sum_fine,1,0,21,10752,11263,13208,0.83262,0.01973,0.07219
magnitude_sum_fine,1,0,22,11264,11775,13585,0.82261,0.02049,0.06849
magnitude_sum_fine,1,0,23,11776,12287,13607,0.81276,0.02094,0.06495
magnitude_sum_fine,1,0,24,12288,12799,13742,0.80325,0.02154,0.06189
magnitude_sum_fine,1,0,25,12800,13311,14008,0.79375,0.02190,0.05880
magnitude_sum_fine,1,0,26,13312,13823,14707,0.78464,0.02214,0.05592
magnitude_sum_fine,1,0,27,13824,14335,14642,0.77500,0.02251,0.05314
magnitude_sum_fine,1,0,28,14336,14847,14799,0.76565,0.02292,0.05047
magnitude_sum_fine,1,0,29,14848,15359,15291,0.75682,0.02338,0.04814
magnitude_sum_fine,1,0,30,15360,15871,15421,0.74834,0.02359,0.04589
magnitude_sum_fine,1,0,31,15872,16383,15610,0.73959,0.02377,0.04365
magnitude_sum_fine,1,0,32,16384,16895,15575,0.73078,0.02416,0.04140
magnitude_sum_fine,1,0,33,16896,17407,16319,0.72343,0.02428,0.03971
magnitude_sum_fine,1,0,34,17408,17919,15921,0.71447,0.02447,0.03756
magnitude_sum_fine,1,0,35,17920,18431,16374,0.70698,0.02494,0.03585
magnitude_sum_fine,1,0,36,18432,18943,17068,0.69963,0.02455,0.03419
magnitude_sum_fine,1,0,37,18944,19455,17076,0.68956,0.02541,0.03210
magnitude_sum_fine,1,0,38,19456,19967,18135,0.68419,0.02480,0.03089
magnitude_sum_fine,1,0,39,19968,20479,18219,0.67323,0.02565,0.02863
magnitude_sum_fine,1,0,40,20480,20991,19149,0.66810,0.02493,0.02762
magnitude_sum_fine,1,0,41,20992,21503,19336,0.65767,0.02600,0.02555
magnitude_sum_fine,1,0,42,21504,22015,20121,0.65091,0.02507,0.02422
magnitude_sum_fine,1,0,43,22016,22527,20039,0.64397,0.02585,0.02295
magnitude_sum_fine,1,0,44,22528,23039,20931,0.63242,0.02508,0.02081
magnitude_sum_fine,1,0,45,23040,23551,21292,0.63040,0.02539,0.02041
magnitude_sum_fine,1,0,46,23552,24063,21194,0.61684,0.02557,0.01801
magnitude_sum_fine,1,0,47,24064,24575,21295,0.61142,0.02519,0.01709
magnitude_sum_fine,1,0,48,24576,25087,21754,0.60899,0.02497,0.01662
magnitude_sum_fine,1,0,49,25088,25599,22444,0.59416,0.02519,0.01410
magnitude_sum_fine,1,0,50,25600,26111,23035,0.58929,0.02476,0.01333
magnitude_sum_fine,1,0,51,26112,26623,23412,0.58652,0.02443,0.01291
magnitude_sum_fine,1,0,52,26624,27135,23377,0.57485,0.02498,0.01105
magnitude_sum_fine,1,0,53,27136,27647,23682,0.56694,0.02413,0.00974
magnitude_sum_fine,1,0,54,27648,28159,24292,0.56423,0.02405,0.00932
magnitude_sum_fine,1,0,55,28160,28671,24787,0.56082,0.02402,0.00882
magnitude_sum_fine,1,0,56,28672,29183,24642,0.54831,0.02379,0.00692
magnitude_sum_fine,1,0,57,29184,29695,25996,0.54295,0.02333,0.00609
magnitude_sum_fine,1,0,58,29696,30207,26876,0.54010,0.02317,0.00565
magnitude_sum_fine,1,0,59,30208,30719,27752,0.53686,0.02288,0.00520
magnitude_sum_fine,1,0,60,30720,31231,29103,0.53062,0.02296,0.00431
magnitude_sum_fine,1,0,61,31232,31743,31585,0.52175,0.02217,0.00302
magnitude_sum_fine,1,0,62,31744,32255,34754,0.51893,0.02198,0.00263
magnitude_sum_fine,1,0,63,32256,32767,39279,0.51602,0.02189,0.00222
magnitude_sum_fine,1,0,64,32768,33279,47198,0.51248,0.02165,0.00173
magnitude_sum_fine,1,0,65,33280,33791,61168,0.50614,0.02133,0.00084
magnitude_sum_fine,1,0,66,33792,34303,106002,0.50302,0.02108,0.00042
magnitude_sum_fine,1,0,67,34304,34560,815494,0.50013,0.02082,0.00002
magnitude_sum_fine,1,1,0,0,511,10314,1.00000,0.00000,0.91244
magnitude_sum_fine,1,1,1,512,1023,14442,1.00000,0.00002,0.69156
magnitude_sum_fine,1,1,2,1024,1535,14713,0.99999,0.00012,0.55458
magnitude_sum_fine,1,1,3,1536,2047,13855,0.99988,0.00046,0.45697
magnitude_sum_fine,1,1,4,2048,2559,14269,0.99910,0.00132,0.36207
magnitude_sum_fine,1,1,5,2560,3071,14179,0.99671,0.00259,0.29713
magnitude_sum_fine,1,1,6,3072,3583,15531,0.99196,0.00415,0.25029
magnitude_sum_fine,1,1,7,3584,4095,15645,0.98451,0.00582,0.21418
magnitude_sum_fine,1,1,8,4096,4607,14872,0.97524,0.00724,0.18766
magnitude_sum_fine,1,1,9,4608,5119,13984,0.96484,0.00866,0.16752
magnitude_sum_fine,1,1,10,5120,5631,13634,0.95379,0.01005,0.15149
magnitude_sum_fine,1,1,11,5632,6143,13940,0.94234,0.01134,0.13823
magnitude_sum_fine,1,1,12,6144,6655,13892,0.93017,0.01250,0.12690
magnitude_sum_fine,1,1,13,6656,7167,13525,0.91807,0.01372,0.11700
magnitude_sum_fine,1,1,14,7168,7679,12989,0.90586,0.01476,0.10862
magnitude_sum_fine,1,1,15,7680,8191,12895,0.89450,0.01568,0.10172
magnitude_sum_fine,1,1,16,8192,8703,12831,0.88338,0.01649,0.09545
magnitude_sum_fine,1,1,17,8704,9215,12903,0.87200,0.01729,0.08986
magnitude_sum_fine,1,1,18,9216,9727,12865,0.86080,0.01808,0.08469
magnitude_sum_fine,1,1,19,9728,10239,12613,0.85046,0.01867,0.08012
magnitude_sum_fine,1,1,20,10240,10751,12861,0.83995,0.01916,0.07600
magnitude_sum_fine,1,1,21,10752,11263,13081,0.82978,0.01991,0.07221
magnitude_sum_fine,1,1,22,11264,11775,13684,0.81901,0.02073,0.06851
magnitude_sum_fine,1,1,23,11776,12287,13655,0.80849,0.02104,0.06498
magnitude_sum_fine,1,1,24,12288,12799,13642,0.79847,0.02183,0.06186
magnitude_sum_fine,1,1,25,12800,13311,13993,0.78789,0.02218,0.05879
magnitude_sum_fine,1,1,26,13312,13823,14737,0.77741,0.02248,0.05594
magnitude_sum_fine,1,1,27,13824,14335,14681,0.76683,0.02305,0.05315
magnitude_sum_fine,1,1,28,14336,14847,14758,0.75619,0.02343,0.05050
magnitude_sum_fine,1,1,29,14848,15359,15309,0.74574,0.02390,0.04813
magnitude_sum_fine,1,1,30,15360,15871,15370,0.73556,0.02426,0.04590
magnitude_sum_fine,1,1,31,15872,16383,15633,0.72508,0.02443,0.04366
magnitude_sum_fine,1,1,32,16384,16895,15668,0.71415,0.02509,0.04139
magnitude_sum_fine,1,1,33,16896,17407,16268,0.70472,0.02532,0.03971
magnitude_sum_fine,1,1,34,17408,17919,15904,0.69303,0.02528,0.03757
magnitude_sum_fine,1,1,35,17920,18431,16334,0.68223,0.02625,0.03584
magnitude_sum_fine,1,1,36,18432,18943,17034,0.67179,0.02606,0.03419
magnitude_sum_fine,1,1,37,18944,19455,17283,0.65852,0.02741,0.03210
magnitude_sum_fine,1,1,38,19456,19967,17949,0.64870,0.02696,0.03088
magnitude_sum_fine,1,1,39,19968,20479,18225,0.63318,0.02783,0.02864
magnitude_sum_fine,1,1,40,20480,20991,19183,0.62282,0.02744,0.02760
magnitude_sum_fine,1,1,41,20992,21503,19312,0.60670,0.02922,0.02556
magnitude_sum_fine,1,1,42,21504,22015,20183,0.59337,0.02866,0.02424
magnitude_sum_fine,1,1,43,22016,22527,19996,0.57937,0.03022,0.02293
magnitude_sum_fine,1,1,44,22528,23039,20936,0.55947,0.02992,0.02082
magnitude_sum_fine,1,1,45,23040,23551,21211,0.54840,0.03109,0.02040
magnitude_sum_fine,1,1,46,23552,24063,21364,0.52486,0.03233,0.01800
magnitude_sum_fine,1,1,47,24064,24575,21235,0.50946,0.03231,0.01708
magnitude_sum_fine,1,1,48,24576,25087,21829,0.49535,0.03322,0.01662
magnitude_sum_fine,1,1,49,25088,25599,22460,0.46760,0.03442,0.01409
magnitude_sum_fine,1,1,50,25600,26111,22913,0.44924,0.03445,0.01333
magnitude_sum_fine,1,1,51,26112,26623,23272,0.43218,0.03518,0.01291
magnitude_sum_fine,1,1,52,26624,27135,23547,0.40427,0.03628,0.01107
magnitude_sum_fine,1,1,53,27136,27647,23686,0.37917,0.03548,0.00974
magnitude_sum_fine,1,1,54,27648,28159,24272,0.35867,0.03626,0.00932
magnitude_sum_fine,1,1,55,28160,28671,24793,0.33674,0.03636,0.00882
magnitude_sum_fine,1,1,56,28672,29183,24635,0.30403,0.03585,0.00692
magnitude_sum_fine,1,1,57,29184,29695,26005,0.27829,0.03528,0.00609
magnitude_sum_fine,1,1,58,29696,30207,26828,0.25452,0.03504,0.00566
magnitude_sum_fine,1,1,59,30208,30719,27815,0.22978,0.03466,0.00520
magnitude_sum_fine,1,1,60,30720,31231,29116,0.20057,0.03300,0.00430
magnitude_sum_fine,1,1,61,31232,31743,31550,0.16817,0.03111,0.00302
magnitude_sum_fine,1,1,62,31744,32255,34736,0.14176,0.02985,0.00263
magnitude_sum_fine,1,1,63,32256,32767,39353,0.11480,0.02726,0.00223
magnitude_sum_fine,1,1,64,32768,33279,47137,0.08648,0.02455,0.00173
magnitude_sum_fine,1,1,65,33280,33791,61240,0.05474,0.02041,0.00084
magnitude_sum_fine,1,1,66,33792,34303,105935,0.02579,0.01521,0.00042
magnitude_sum_fine,1,1,67,34304,34560,815498,0.00113,0.00387,0.00002
magnitude_sum_equal,0,0,0,0,4961,137456,0.99770,0.00436,0.39966
magnitude_sum_equal,0,0,1,4962,10284,137547,0.94712,0.02824,0.11147
magnitude_sum_equal,0,0,2,10285,15300,137492,0.85383,0.03458,0.06057
magnitude_sum_equal,0,0,3,15301,19636,137497,0.76442,0.03664,0.03840
magnitude_sum_equal,0,0,4,19637,23229,137496,0.67493,0.04114,0.02512
magnitude_sum_equal,0,0,5,23230,26428,137493,0.56950,0.04889,0.01592
magnitude_sum_equal,0,0,6,26429,29335,137476,0.43472,0.05853,0.00922
magnitude_sum_equal,0,0,7,29336,31802,137499,0.27808,0.05998,0.00464
magnitude_sum_equal,0,0,8,31803,33468,137486,0.13676,0.04565,0.00198
magnitude_sum_equal,0,0,9,33469,34273,137592,0.04545,0.02492,0.00052
magnitude_sum_equal,0,0,10,34274,34519,137103,0.00974,0.01021,0.00013
magnitude_sum_equal,0,0,11,34520,34559,127713,0.00084,0.00273,0.00001
magnitude_sum_equal,0,0,12,34560,34560,560150,0.00000,0.00005,0.00000
magnitude_sum_equal,0,1,0,0,4961,137488,0.99770,0.00434,0.39963
magnitude_sum_equal,0,1,1,4962,10284,137495,0.94712,0.02818,0.11146
magnitude_sum_equal,0,1,2,10285,15300,137484,0.85495,0.03397,0.06059
magnitude_sum_equal,0,1,3,15301,19636,137532,0.77084,0.03471,0.03840
magnitude_sum_equal,0,1,4,19637,23229,137436,0.69902,0.03491,0.02512
magnitude_sum_equal,0,1,5,23230,26428,137580,0.63697,0.03424,0.01592
magnitude_sum_equal,0,1,6,26429,29335,137445,0.58421,0.03245,0.00922
magnitude_sum_equal,0,1,7,29336,31802,137502,0.54437,0.02966,0.00464
magnitude_sum_equal,0,1,8,31803,33468,137452,0.51943,0.02695,0.00198
magnitude_sum_equal,0,1,9,33469,34273,137546,0.50515,0.02584,0.00052
magnitude_sum_equal,0,1,10,34274,34519,137169,0.50120,0.02563,0.00013
magnitude_sum_equal,0,1,11,34520,34559,127776,0.50004,0.02555,0.00001
magnitude_sum_equal,0,1,12,34560,34560,560095,0.49997,0.02551,0.00000
magnitude_sum_equal,1,0,0,0,4961,137456,0.99185,0.01146,0.39966
magnitude_sum_equal,1,0,1,4962,10284,137547,0.90432,0.03709,0.11147
magnitude_sum_equal,1,0,2,10285,15300,137492,0.79773,0.03436,0.06057
magnitude_sum_equal,1,0,3,15301,19636,137497,0.71734,0.03157,0.03840
magnitude_sum_equal,1,0,4,19637,23229,137496,0.65509,0.03018,0.02512
magnitude_sum_equal,1,0,5,23230,26428,137493,0.60457,0.02851,0.01592
magnitude_sum_equal,1,0,6,26429,29335,137476,0.56331,0.02653,0.00922
magnitude_sum_equal,1,0,7,29336,31802,137499,0.53299,0.02413,0.00464
magnitude_sum_equal,1,0,8,31803,33468,137486,0.51423,0.02203,0.00198
magnitude_sum_equal,1,0,9,33469,34273,137592,0.50379,0.02115,0.00052
magnitude_sum_equal,1,0,10,34274,34519,137103,0.50094,0.02086,0.00013
magnitude_sum_equal,1,0,11,34520,34559,127713,0.50003,0.02077,0.00001
magnitude_sum_equal,1,0,12,34560,34560,560150,0.49998,0.02083,0.00000
magnitude_sum_equal,1,1,0,0,4961,137488,0.99185,0.01148,0.39963
magnitude_sum_equal,1,1,1,4962,10284,137495,0.90357,0.03766,0.11146
magnitude_sum_equal,1,1,2,10285,15300,137484,0.79165,0.03668,0.06059
magnitude_sum_equal,1,1,3,15301,19636,137532,0.69569,0.03692,0.03840
magnitude_sum_equal,1,1,4,19637,23229,137436,0.59974,0.04120,0.02512
magnitude_sum_equal,1,1,5,23230,26428,137580,0.48854,0.04823,0.01592
magnitude_sum_equal,1,1,6,26429,29335,137445,0.35659,0.05405,0.00922
magnitude_sum_equal,1,1,7,29336,31802,137502,0.21814,0.05091,0.00464
magnitude_sum_equal,1,1,8,31803,33468,137452,0.10357,0.03646,0.00198
magnitude_sum_equal,1,1,9,33469,34273,137546,0.03369,0.01930,0.00052
magnitude_sum_equal,1,1,10,34274,34519,137169,0.00717,0.00792,0.00013
magnitude_sum_equal,1,1,11,34520,34559,127776,0.00061,0.00211,0.00001
magnitude_sum_equal,1,1,12,34560,34560,560095,0.00000,0.00004,0.00000
noise_weight_equal,0,0,0,1,570,137487,0.99769,0.00438,0.39958
noise_weight_equal,0,0,1,571,1255,137347,0.94716,0.02823,0.11152
noise_weight_equal,0,0,2,1256,2086,137530,0.85386,0.03473,0.06059
noise_weight_equal,0,0,3,2087,3132,137571,0.76442,0.03687,0.03841
noise_weight_equal,0,0,4,3133,4483,137558,0.67496,0.04146,0.02513
noise_weight_equal,0,0,5,4484,6272,137474,0.56940,0.04932,0.01592
noise_weight_equal,0,0,6,6273,8725,137497,0.43419,0.05988,0.00922
noise_weight_equal,0,0,7,8726,12136,137513,0.27761,0.06250,0.00464
noise_weight_equal,0,0,8,12137,16948,137515,0.13700,0.04842,0.00199
noise_weight_equal,0,0,9,16949,23840,137495,0.04575,0.02678,0.00052
noise_weight_equal,0,0,10,23841,33939,137508,0.01010,0.01124,0.00014
noise_weight_equal,0,0,11,33940,49145,137504,0.00100,0.00312,0.00001
noise_weight_equal,0,0,12,49146,65534,100781,0.00006,0.00071,0.00000
noise_weight_equal,0,0,13,65535,65535,449220,0.00000,0.00006,0.00000
noise_weight_equal,0,1,0,1,570,137487,0.99769,0.00437,0.39960
noise_weight_equal,0,1,1,571,1255,137347,0.94717,0.02819,0.11152
noise_weight_equal,0,1,2,1256,2086,137530,0.85497,0.03411,0.06060
noise_weight_equal,0,1,3,2087,3132,137571,0.77085,0.03494,0.03841
noise_weight_equal,0,1,4,3133,4483,137558,0.69904,0.03512,0.02512
noise_weight_equal,0,1,5,4484,6272,137474,0.63693,0.03444,0.01592
noise_weight_equal,0,1,6,6273,8725,137497,0.58413,0.03272,0.00922
noise_weight_equal,0,1,7,8726,12136,137513,0.54438,0.02987,0.00464
noise_weight_equal,0,1,8,12137,16948,137515,0.51954,0.02708,0.00199
noise_weight_equal,0,1,9,16949,23840,137495,0.50511,0.02587,0.00052
noise_weight_equal,0,1,10,23841,33939,137508,0.50133,0.02561,0.00014
noise_weight_equal,0,1,11,33940,49145,137504,0.50004,0.02557,0.00001
noise_weight_equal,0,1,12,49146,65534,100781,0.49998,0.02549,0.00000
noise_weight_equal,0,1,13,65535,65535,449220,0.49997,0.02551,0.00000
noise_weight_equal,1,0,0,1,570,137487,0.99183,0.01151,0.39958
noise_weight_equal,1,0,1,571,1255,137347,0.90438,0.03709,0.11152
noise_weight_equal,1,0,2,1256,2086,137530,0.79777,0.03449,0.06059
noise_weight_equal,1,0,3,2087,3132,137571,0.71736,0.03178,0.03841
noise_weight_equal,1,0,4,3133,4483,137558,0.65514,0.03035,0.02513
noise_weight_equal,1,0,5,4484,6272,137474,0.60455,0.02864,0.01592
noise_weight_equal,1,0,6,6273,8725,137497,0.56327,0.02672,0.00922
noise_weight_equal,1,0,7,8726,12136,137513,0.53298,0.02427,0.00464
noise_weight_equal,1,0,8,12137,16948,137515,0.51431,0.02210,0.00199
noise_weight_equal,1,0,9,16949,23840,137495,0.50376,0.02117,0.00052
noise_weight_equal,1,0,10,23841,33939,137508,0.50101,0.02087,0.00014
noise_weight_equal,1,0,11,33940,49145,137504,0.50006,0.02076,0.00001
noise_weight_equal,1,0,12,49146,65534,100781,0.49999,0.02082,0.00000
noise_weight_equal,1,0,13,65535,65535,449220,0.49998,0.02084,0.00000
noise_weight_equal,1,1,0,1,570,137487,0.99183,0.01152,0.39960
noise_weight_equal,1,1,1,571,1255,137347,0.90365,0.03766,0.11152
noise_weight_equal,1,1,2,1256,2086,137530,0.79168,0.03680,0.06060
noise_weight_equal,1,1,3,2087,3132,137571,0.69569,0.03717,0.03841
noise_weight_equal,1,1,4,3133,4483,137558,0.59974,0.04151,0.02512
noise_weight_equal,1,1,5,4484,6272,137474,0.48842,0.04870,0.01592
noise_weight_equal,1,1,6,6273,8725,137497,0.35617,0.05529,0.00922
noise_weight_equal,1,1,7,8726,12136,137513,0.21784,0.05300,0.00464
noise_weight_equal,1,1,8,12137,16948,137515,0.10378,0.03860,0.00199
noise_weight_equal,1,1,9,16949,23840,137495,0.03393,0.02068,0.00052
noise_weight_equal,1,1,10,23841,33939,137508,0.00743,0.00865,0.00014
noise_weight_equal,1,1,11,33940,49145,137504,0.00073,0.00241,0.00001
noise_weight_equal,1,1,12,49146,65534,100781,0.00004,0.00056,0.00000
noise_weight_equal,1,1,13,65535,65535,449220,0.00000,0.00005,0.00000
