# written by scripts/base_digest.py (make base-digest) from a layout's DEF and merged GDS
design knickpoint_tl
def units 1000
components 219303
master AND2x2_ASAP7_75t_L 1903
master AND2x2_ASAP7_75t_SL 732
master AND2x4_ASAP7_75t_L 29
master AND2x4_ASAP7_75t_SL 84
master AND2x6_ASAP7_75t_SL 6
master AND3x1_ASAP7_75t_L 1115
master AND3x1_ASAP7_75t_SL 264
master AND3x2_ASAP7_75t_L 35
master AND3x2_ASAP7_75t_SL 115
master AND3x4_ASAP7_75t_SL 4
master AND4x1_ASAP7_75t_L 477
master AND4x1_ASAP7_75t_SL 117
master AND4x2_ASAP7_75t_L 8
master AND4x2_ASAP7_75t_SL 78
master AND5x1_ASAP7_75t_L 349
master AND5x1_ASAP7_75t_SL 87
master AND5x2_ASAP7_75t_L 2
master AND5x2_ASAP7_75t_SL 8
master AO21x1_ASAP7_75t_L 1249
master AO21x1_ASAP7_75t_SL 341
master AO21x2_ASAP7_75t_L 20
master AO21x2_ASAP7_75t_SL 48
master AO221x1_ASAP7_75t_L 962
master AO221x1_ASAP7_75t_SL 202
master AO221x2_ASAP7_75t_SL 16
master AO222x2_ASAP7_75t_L 279
master AO222x2_ASAP7_75t_SL 193
master AO22x1_ASAP7_75t_L 191
master AO22x1_ASAP7_75t_SL 63
master AO22x2_ASAP7_75t_L 27
master AO22x2_ASAP7_75t_SL 490
master AO31x2_ASAP7_75t_SL 1
master AO32x1_ASAP7_75t_L 7792
master AO32x1_ASAP7_75t_SL 517
master AO32x2_ASAP7_75t_L 820
master AO32x2_ASAP7_75t_SL 536
master AO331x1_ASAP7_75t_L 293
master AO331x1_ASAP7_75t_SL 14
master AO331x2_ASAP7_75t_SL 2
master AO332x1_ASAP7_75t_L 1249
master AO332x1_ASAP7_75t_SL 302
master AO332x2_ASAP7_75t_L 1
master AO332x2_ASAP7_75t_SL 111
master AO33x2_ASAP7_75t_L 221
master AO33x2_ASAP7_75t_SL 10
master AOI21x1_ASAP7_75t_L 61
master AOI21x1_ASAP7_75t_SL 23
master AOI22x1_ASAP7_75t_L 30
master AOI22x1_ASAP7_75t_SL 22
master BUFx10_ASAP7_75t_L 7
master BUFx10_ASAP7_75t_SL 12
master BUFx12_ASAP7_75t_L 6
master BUFx12f_ASAP7_75t_L 1064
master BUFx12f_ASAP7_75t_SL 1076
master BUFx16f_ASAP7_75t_L 7
master BUFx16f_ASAP7_75t_SL 376
master BUFx2_ASAP7_75t_L 640
master BUFx2_ASAP7_75t_R 11
master BUFx3_ASAP7_75t_L 302
master BUFx4_ASAP7_75t_L 1268
master BUFx4_ASAP7_75t_SL 448
master BUFx4f_ASAP7_75t_L 98
master BUFx4f_ASAP7_75t_SL 8
master BUFx5_ASAP7_75t_L 35
master BUFx5_ASAP7_75t_SL 23
master BUFx6f_ASAP7_75t_L 48
master BUFx6f_ASAP7_75t_SL 250
master BUFx8_ASAP7_75t_L 15
master BUFx8_ASAP7_75t_SL 169
master CKINVDCx16_ASAP7_75t_L 1
master CKINVDCx20_ASAP7_75t_L 14
master CKINVDCx20_ASAP7_75t_SL 13
master DECAPx10_ASAP7_75t_L 19463
master DECAPx10_ASAP7_75t_R 15814
master DECAPx10_ASAP7_75t_SL 4379
master DECAPx1_ASAP7_75t_L 6657
master DECAPx1_ASAP7_75t_R 832
master DECAPx1_ASAP7_75t_SL 1337
master DECAPx2_ASAP7_75t_L 8614
master DECAPx2_ASAP7_75t_R 1091
master DECAPx2_ASAP7_75t_SL 1622
master DECAPx4_ASAP7_75t_L 4852
master DECAPx4_ASAP7_75t_R 419
master DECAPx4_ASAP7_75t_SL 859
master DECAPx6_ASAP7_75t_L 5436
master DECAPx6_ASAP7_75t_R 1039
master DECAPx6_ASAP7_75t_SL 1022
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master DFFHQNx1_ASAP7_75t_L 164
master FAx1_ASAP7_75t_L 932
master FAx1_ASAP7_75t_SL 309
master FILLER_ASAP7_75t_L 14641
master FILLER_ASAP7_75t_R 1311
master FILLER_ASAP7_75t_SL 2904
master FILLERxp5_ASAP7_75t_L 19874
master FILLERxp5_ASAP7_75t_R 2166
master FILLERxp5_ASAP7_75t_SL 4187
master HB1xp67_ASAP7_75t_L 2
master HB1xp67_ASAP7_75t_R 743
master HB2xp67_ASAP7_75t_R 393
master HB3xp67_ASAP7_75t_R 653
master HB4xp67_ASAP7_75t_R 353
master ICGx1_ASAP7_75t_R 402
master INVx11_ASAP7_75t_L 11
master INVx11_ASAP7_75t_SL 7
master INVx13_ASAP7_75t_L 4
master INVx13_ASAP7_75t_SL 1
master INVx1_ASAP7_75t_L 14935
master INVx2_ASAP7_75t_L 2151
master INVx2_ASAP7_75t_SL 1853
master INVx3_ASAP7_75t_L 396
master INVx3_ASAP7_75t_SL 278
master INVx4_ASAP7_75t_L 151
master INVx4_ASAP7_75t_SL 168
master INVx5_ASAP7_75t_L 55
master INVx5_ASAP7_75t_SL 121
master INVx6_ASAP7_75t_L 25
master INVx6_ASAP7_75t_SL 156
master INVx8_ASAP7_75t_L 25
master INVx8_ASAP7_75t_SL 68
master MAJx2_ASAP7_75t_L 17
master MAJx2_ASAP7_75t_SL 10
master MAJx3_ASAP7_75t_SL 5
master NAND2x1_ASAP7_75t_L 579
master NAND2x1_ASAP7_75t_SL 174
master NAND2x2_ASAP7_75t_L 10
master NAND2x2_ASAP7_75t_SL 27
master NAND3x1_ASAP7_75t_L 6
master NAND3x1_ASAP7_75t_SL 4
master NAND3x2_ASAP7_75t_SL 2
master NOR2x1_ASAP7_75t_L 572
master NOR2x1_ASAP7_75t_SL 206
master NOR2x2_ASAP7_75t_SL 19
master NOR3x1_ASAP7_75t_L 17
master NOR3x1_ASAP7_75t_SL 6
master OA211x2_ASAP7_75t_L 782
master OA211x2_ASAP7_75t_SL 705
master OA21x2_ASAP7_75t_L 182
master OA21x2_ASAP7_75t_SL 45
master OA222x2_ASAP7_75t_L 999
master OA222x2_ASAP7_75t_SL 165
master OA22x2_ASAP7_75t_L 588
master OA22x2_ASAP7_75t_SL 75
master OA31x2_ASAP7_75t_SL 1
master OA331x1_ASAP7_75t_L 615
master OA331x1_ASAP7_75t_SL 103
master OA331x2_ASAP7_75t_L 1
master OA331x2_ASAP7_75t_SL 5
master OA332x1_ASAP7_75t_L 3478
master OA332x1_ASAP7_75t_SL 478
master OA332x2_ASAP7_75t_L 5
master OA332x2_ASAP7_75t_SL 7
master OA33x2_ASAP7_75t_L 54
master OA33x2_ASAP7_75t_SL 14
master OAI21x1_ASAP7_75t_L 147
master OAI21x1_ASAP7_75t_SL 35
master OAI22x1_ASAP7_75t_L 1856
master OAI22x1_ASAP7_75t_SL 42
master OR2x2_ASAP7_75t_L 1574
master OR2x2_ASAP7_75t_SL 553
master OR2x4_ASAP7_75t_L 43
master OR2x4_ASAP7_75t_SL 46
master OR2x6_ASAP7_75t_SL 50
master OR3x1_ASAP7_75t_L 404
master OR3x1_ASAP7_75t_SL 272
master OR3x2_ASAP7_75t_L 5
master OR3x2_ASAP7_75t_SL 67
master OR3x4_ASAP7_75t_SL 4
master OR4x1_ASAP7_75t_L 56
master OR4x1_ASAP7_75t_SL 73
master OR4x2_ASAP7_75t_L 3
master OR4x2_ASAP7_75t_SL 83
master OR5x1_ASAP7_75t_L 10
master OR5x1_ASAP7_75t_SL 48
master OR5x2_ASAP7_75t_SL 120
master SDFHx1_ASAP7_75t_L 21359
master SDFHx2_ASAP7_75t_L 3
master SDFHx2_ASAP7_75t_SL 479
master SDFHx3_ASAP7_75t_L 1
master SDFHx3_ASAP7_75t_SL 9
master TAPCELL_ASAP7_75t_R 6341
master TIEHIx1_ASAP7_75t_L 607
master TIELOx1_ASAP7_75t_L 110
master XNOR2x1_ASAP7_75t_L 118
master XNOR2x1_ASAP7_75t_SL 1139
master XNOR2x2_ASAP7_75t_L 202
master XNOR2x2_ASAP7_75t_SL 399
master XOR2x1_ASAP7_75t_L 319
master XOR2x1_ASAP7_75t_SL 1184
master XOR2x2_ASAP7_75t_L 347
master XOR2x2_ASAP7_75t_SL 950
master fakeram7_64x256 10
master fakeregfile_128x64 4
master fakeregfile_64x64 4
placement sha256 a1a9375ccb7adac26ce49d2e32b907eaf3bd163ab8913d561892e5f8ee0276d1
base layers 1/0 1/251 2/0 3/251 7/0 7/2 7/3 7/251 8/0 10/0 11/0 12/0 13/0 16/0 16/2 16/3 16/4 16/251 17/0 17/2 17/3 17/4 17/251 18/0 18/4 18/251 19/0 19/2 19/3 19/4 19/251 88/0 88/4 97/0 98/0 99/0 100/0 101/0 110/0 235/0 235/5
unmapped layers 31/0
base geometry sha256 a7a2ee6676e2a43a37de744a68264764ac15956125ca08bc8debbb6bbd9f83bd
