# written by scripts/base_digest.py (make a0-digest) from a layout's DEF and merged GDS
design knickpoint_tl
def units 1000
components 217496
master AND2x2_ASAP7_75t_L 2338
master AND2x2_ASAP7_75t_SL 783
master AND2x4_ASAP7_75t_L 28
master AND2x4_ASAP7_75t_SL 45
master AND2x6_ASAP7_75t_L 1
master AND2x6_ASAP7_75t_SL 8
master AND3x1_ASAP7_75t_L 1278
master AND3x1_ASAP7_75t_SL 257
master AND3x2_ASAP7_75t_L 29
master AND3x2_ASAP7_75t_SL 87
master AND3x4_ASAP7_75t_L 1
master AND3x4_ASAP7_75t_SL 2
master AND4x1_ASAP7_75t_L 449
master AND4x1_ASAP7_75t_SL 157
master AND4x2_ASAP7_75t_L 24
master AND4x2_ASAP7_75t_SL 38
master AND5x1_ASAP7_75t_L 279
master AND5x1_ASAP7_75t_SL 62
master AO211x2_ASAP7_75t_SL 1
master AO21x1_ASAP7_75t_L 1428
master AO21x1_ASAP7_75t_SL 499
master AO21x2_ASAP7_75t_L 15
master AO21x2_ASAP7_75t_SL 21
master AO221x1_ASAP7_75t_L 879
master AO221x1_ASAP7_75t_SL 404
master AO221x2_ASAP7_75t_L 2
master AO221x2_ASAP7_75t_SL 7
master AO222x2_ASAP7_75t_L 287
master AO222x2_ASAP7_75t_SL 150
master AO22x1_ASAP7_75t_L 228
master AO22x1_ASAP7_75t_SL 77
master AO22x2_ASAP7_75t_L 17
master AO22x2_ASAP7_75t_SL 499
master AO32x1_ASAP7_75t_L 6364
master AO32x1_ASAP7_75t_SL 866
master AO32x2_ASAP7_75t_L 209
master AO32x2_ASAP7_75t_SL 248
master AO331x1_ASAP7_75t_L 278
master AO331x1_ASAP7_75t_SL 4
master AO331x2_ASAP7_75t_SL 5
master AO332x1_ASAP7_75t_L 943
master AO332x1_ASAP7_75t_SL 472
master AO332x2_ASAP7_75t_L 1
master AO332x2_ASAP7_75t_SL 118
master AO33x2_ASAP7_75t_L 254
master AO33x2_ASAP7_75t_SL 7
master AOI21x1_ASAP7_75t_L 73
master AOI21x1_ASAP7_75t_SL 36
master AOI22x1_ASAP7_75t_L 23
master AOI22x1_ASAP7_75t_SL 36
master BUFx10_ASAP7_75t_L 4
master BUFx10_ASAP7_75t_SL 4
master BUFx12f_ASAP7_75t_L 1059
master BUFx12f_ASAP7_75t_SL 862
master BUFx16f_ASAP7_75t_SL 362
master BUFx2_ASAP7_75t_L 588
master BUFx2_ASAP7_75t_R 40
master BUFx3_ASAP7_75t_L 419
master BUFx3_ASAP7_75t_R 92
master BUFx4_ASAP7_75t_L 1088
master BUFx4_ASAP7_75t_R 2
master BUFx4_ASAP7_75t_SL 496
master BUFx4f_ASAP7_75t_L 92
master BUFx4f_ASAP7_75t_SL 20
master BUFx5_ASAP7_75t_L 26
master BUFx5_ASAP7_75t_SL 42
master BUFx6f_ASAP7_75t_L 40
master BUFx6f_ASAP7_75t_SL 214
master BUFx8_ASAP7_75t_L 14
master BUFx8_ASAP7_75t_SL 174
master CKINVDCx16_ASAP7_75t_L 2
master CKINVDCx16_ASAP7_75t_SL 1
master CKINVDCx20_ASAP7_75t_L 2
master CKINVDCx20_ASAP7_75t_SL 3
master DECAPx10_ASAP7_75t_L 21462
master DECAPx10_ASAP7_75t_R 15146
master DECAPx10_ASAP7_75t_SL 5458
master DECAPx1_ASAP7_75t_L 6347
master DECAPx1_ASAP7_75t_R 939
master DECAPx1_ASAP7_75t_SL 1306
master DECAPx2_ASAP7_75t_L 8303
master DECAPx2_ASAP7_75t_R 1176
master DECAPx2_ASAP7_75t_SL 1704
master DECAPx4_ASAP7_75t_L 4708
master DECAPx4_ASAP7_75t_R 520
master DECAPx4_ASAP7_75t_SL 890
master DECAPx6_ASAP7_75t_L 5438
master DECAPx6_ASAP7_75t_R 1145
master DECAPx6_ASAP7_75t_SL 1021
master DFFASRHQNx1_ASAP7_75t_L 6
master DFFHQNx1_ASAP7_75t_L 164
master FAx1_ASAP7_75t_L 923
master FAx1_ASAP7_75t_SL 188
master FILLER_ASAP7_75t_L 14097
master FILLER_ASAP7_75t_R 1511
master FILLER_ASAP7_75t_SL 2788
master FILLERxp5_ASAP7_75t_L 19116
master FILLERxp5_ASAP7_75t_R 2328
master FILLERxp5_ASAP7_75t_SL 4208
master HB1xp67_ASAP7_75t_L 278
master HB1xp67_ASAP7_75t_R 867
master HB2xp67_ASAP7_75t_R 358
master HB3xp67_ASAP7_75t_R 756
master HB4xp67_ASAP7_75t_R 498
master ICGx1_ASAP7_75t_R 400
master INVx11_ASAP7_75t_L 5
master INVx11_ASAP7_75t_SL 3
master INVx13_ASAP7_75t_L 2
master INVx13_ASAP7_75t_SL 1
master INVx1_ASAP7_75t_L 13465
master INVx2_ASAP7_75t_L 2638
master INVx2_ASAP7_75t_SL 1984
master INVx3_ASAP7_75t_L 575
master INVx3_ASAP7_75t_SL 250
master INVx4_ASAP7_75t_L 96
master INVx4_ASAP7_75t_SL 187
master INVx5_ASAP7_75t_L 40
master INVx5_ASAP7_75t_SL 48
master INVx6_ASAP7_75t_L 29
master INVx6_ASAP7_75t_SL 185
master INVx8_ASAP7_75t_L 27
master INVx8_ASAP7_75t_SL 57
master MAJx2_ASAP7_75t_L 25
master MAJx2_ASAP7_75t_SL 8
master NAND2x1_ASAP7_75t_L 608
master NAND2x1_ASAP7_75t_SL 201
master NAND2x2_ASAP7_75t_L 23
master NAND2x2_ASAP7_75t_SL 19
master NAND3x1_ASAP7_75t_L 14
master NAND3x1_ASAP7_75t_SL 9
master NAND3x2_ASAP7_75t_SL 1
master NOR2x1_ASAP7_75t_L 822
master NOR2x1_ASAP7_75t_SL 233
master NOR2x2_ASAP7_75t_L 1
master NOR2x2_ASAP7_75t_SL 16
master NOR3x1_ASAP7_75t_L 19
master NOR3x1_ASAP7_75t_SL 12
master NOR3x2_ASAP7_75t_SL 1
master OA211x2_ASAP7_75t_L 1433
master OA211x2_ASAP7_75t_SL 173
master OA21x2_ASAP7_75t_L 172
master OA21x2_ASAP7_75t_SL 40
master OA221x2_ASAP7_75t_SL 1
master OA222x2_ASAP7_75t_L 1749
master OA222x2_ASAP7_75t_SL 45
master OA22x2_ASAP7_75t_L 368
master OA22x2_ASAP7_75t_SL 44
master OA31x2_ASAP7_75t_SL 1
master OA331x1_ASAP7_75t_L 687
master OA331x1_ASAP7_75t_SL 52
master OA331x2_ASAP7_75t_L 1
master OA331x2_ASAP7_75t_SL 6
master OA332x1_ASAP7_75t_L 2285
master OA332x1_ASAP7_75t_SL 463
master OA332x2_ASAP7_75t_L 1
master OA332x2_ASAP7_75t_SL 1
master OA33x2_ASAP7_75t_L 177
master OA33x2_ASAP7_75t_SL 8
master OAI21x1_ASAP7_75t_L 140
master OAI21x1_ASAP7_75t_SL 25
master OAI22x1_ASAP7_75t_L 1926
master OAI22x1_ASAP7_75t_SL 29
master OR2x2_ASAP7_75t_L 1568
master OR2x2_ASAP7_75t_SL 553
master OR2x4_ASAP7_75t_L 41
master OR2x4_ASAP7_75t_SL 36
master OR2x6_ASAP7_75t_L 3
master OR2x6_ASAP7_75t_SL 50
master OR3x1_ASAP7_75t_L 431
master OR3x1_ASAP7_75t_SL 201
master OR3x2_ASAP7_75t_L 16
master OR3x2_ASAP7_75t_SL 71
master OR3x4_ASAP7_75t_L 2
master OR3x4_ASAP7_75t_SL 3
master OR4x1_ASAP7_75t_L 87
master OR4x1_ASAP7_75t_SL 113
master OR4x2_ASAP7_75t_L 6
master OR4x2_ASAP7_75t_SL 56
master OR5x1_ASAP7_75t_L 15
master OR5x1_ASAP7_75t_SL 191
master OR5x2_ASAP7_75t_L 1
master OR5x2_ASAP7_75t_SL 50
master SDFHx1_ASAP7_75t_L 20068
master SDFHx2_ASAP7_75t_L 1
master SDFHx2_ASAP7_75t_SL 501
master SDFHx3_ASAP7_75t_L 1
master SDFHx3_ASAP7_75t_SL 3
master TAPCELL_ASAP7_75t_R 6341
master TIEHIx1_ASAP7_75t_L 608
master TIELOx1_ASAP7_75t_L 110
master XNOR2x1_ASAP7_75t_L 99
master XNOR2x1_ASAP7_75t_SL 940
master XNOR2x2_ASAP7_75t_L 309
master XNOR2x2_ASAP7_75t_SL 452
master XOR2x1_ASAP7_75t_L 504
master XOR2x1_ASAP7_75t_SL 1001
master XOR2x2_ASAP7_75t_L 553
master XOR2x2_ASAP7_75t_SL 1050
master fakeram7_64x256 10
master fakeregfile_128x64 4
master fakeregfile_64x64 4
placement sha256 ab4bc1bd3f06a4d983afeb6147f99eebe242582e24b3684e69041d6c5620ff79
base layers 1/0 1/251 2/0 3/251 7/0 7/2 7/3 7/251 8/0 10/0 11/0 12/0 13/0 16/0 16/2 16/3 16/4 16/251 17/0 17/2 17/3 17/4 17/251 18/0 18/4 18/251 19/0 19/2 19/3 19/4 19/251 88/0 88/4 97/0 98/0 99/0 100/0 101/0 110/0 235/0 235/5
unmapped layers 31/0
base geometry sha256 2e2d3bfc7d3488b8ad6a84a79416561655236eefe7d8eff73f747edcfa5a0061
