# release 1.6 base: make base-digest (scripts/base_digest.py) on the final DEF and GDS of commit ed6d2f0, 12 threads
components 142294 6b63800a55fa8422a4d02f78d3a55c4653bd41a2eb038a0d540ce018d9d7f627
layer 1/0 144066 9148c3c2cdf1b72e202a10451c1d40cb949ca0957e2d1e0e8ec5771b28f3fe85
layer 1/22 18296 83cd607d1967368df37e8b8ccbe0add8bac54f19a8e6ac0266184ace0e52c56b
layer 5/0 143417 05ffac064e9e272f6dcf4f2935154f2033a16efbc65b290bab89d2e0df4533a1
layer 5/22 18296 60990420af33f517b195a5535e4996f9caa013a00f94de032540a3c306a96bce
layer 6/0 632857 963898f90550c73d5d3b45eadd86a8c550e946b8db52cba378f3276c3359d6ad
layer 8/0 341493 0de715722144c00c2a8cb639fd4016bd89d3d2a628f0b367e4f1672a0ea082a0
layer 8/2 144483 c7468db2db736a9f19dfe52f1614a2ba913576ccb9672ab0b28baf2491d6aeb5
layer 8/22 175734 45ab7b3b5aca403bdf1a9ebf8bc9943d3a344227f8715ab6501662edf4aafa34
layer 8/25 142904 5d11f5c3652dead07cc0e1ffb1c788c0f9ba2ffe33918d6b16b95e47e20cda11
layer 8/29 43 193393d0d05b17bb5ae109e86f1bb31df1e1b4dee2bf7e5d0918a9f3ada21bf1
layer 9/0 83 e06d631585de217f8f0817e3b61ae07ca03b53afe1c34315cca510e4903fa407
layer 10/0 690768 3e533df899171eac96459af70c9be76daa7f9f10bb27446f689be9b5d66ee008
layer 10/2 1581 101967508fefe6ed3c66d5aaeaf40cf066c9f2706b715d013d0e152b74eefc22
layer 10/22 211007 27bb9fb8a779abbf67379828865d9545b9ff709b24ee9d9be49a13f7d959ddac
layer 10/25 1543 c04b372e7f468e254402588c887e618b4631eab4c758d559f681186e3c358358
layer 10/29 72 49e347d66d0515a2d281aa63de6eca897e8021255db7f5b1ada677ecdba85d1a
layer 14/0 143363 ec5c3a27256368c74ad0bd8c1d6b3019d1d09ce882b42eb44be78c57dfc0eb50
layer 16/0 759 d2c8cb182dfb9e0f9b38ed306f056143e06937bf4b369fe705f524e9baed70b4
layer 19/0 208790 3e227581485d851205ecc59fdb0ac7a78fa5b828ebb80f6d77d09c3fffe0cd0c
layer 25/0 93 ca3a1db72bfb450562c71773c9fd6a0a09a6362096581c1eb54da4bfe71a9253
layer 28/0 61 e231003a62fb3b58b08fe81bc00ec29c2cb4f81d3afc2f6fca0fccff4949b93a
layer 29/0 228835 a1259216158b47679e47f0f710909be9874a536f8c2ef9dcd90c03696ef502de
layer 30/0 391333 32b71873218afbf372dec056c9f21d23aad08e7bf3b2969b9d28a2c905eb264a
layer 30/2 1527 f105bed0badeb325df75e12e583519b77fdb5612c5ade6bb95152c78324339de
layer 30/22 93642 caecd339c412ba28dc5f1c49299be3df5ade76dd7e53b1723aab124d143a7217
layer 30/25 1298 58931976c3e3933c42cbb18702590ffb6bc2aff906cc397f0bac083f64eebe12
layer 30/29 66 808881f8b987b2361f638e6dd5209306b914695abcc9095d6287e8ea6014a316
layer 31/0 143177 ad451861ab2d4ca9efbc46038566560c22f9fc1072b52245e209da6477175da7
layer 39/0 24 cd0c1e19818eac0ca20ee592d16f466ddd865253caed4e23752e8e50e7fcda6f
layer 39/4 1 8e524f1c598e92ac7f075297aef8ef4421efbea2fc136a94bdf0f0c7d90bb216
layer 40/0 297 406f8c904b7e56d5221d225db1d9b68b70ce1e6c009233678b62a70daeca681d
layer 41/0 76 03317b0d2d48692f0abf3dbc5f37a6c82e47bd6e043943834df16d935e82a50c
layer 44/0 84 0efe7107c59cc18f4a8fd893b1f03eb25b6ade58c46d1abb17fe8872d7858040
layer 49/0 55677 4231d85188b068e90c6a4cee5666a12f5a68db36ccb37fab774bc96d770137ee
layer 50/0 94739 1f3136e73ded63d1c73a98b1ced14a38870719a504e58daba23a9ef0da0b5891
layer 50/2 841 389fce8463488d4f36065c164214984b3dbf8524fb7b7d7b9e408860d0edd0c5
layer 50/22 123959 5e05b3675f9ce7f994566b5ff5744c3f65f3cb5bd63762f39d0b49cfcf49db44
layer 50/25 841 bf177c072784e55c1598bd6f229e640016c08f903cd1bae8045314d61dc8af04
layer 63/0 685 84a522763f7f007abb74b4e67261c5852ed236d9074150f71ad1ae3551a685bd
layer 66/0 44269 46aa16588ca6a6e4be6361d929104869e160e270eed68781bd9066f1149112cd
layer 67/0 54926 dd336779046ca74c6cd445bd2d3a33e2824f7df7e22f9c49c72e6409b8efdda8
layer 67/2 320 2d5020de0eeb7f41ea767fd393aabd0dd27145196ca0e02532f876f4dd31bb42
layer 67/22 182189 bb81995db0dca4c16aa1612c9e39dd1b5ca0f12403cf2ca868ba95c97ce52867
layer 67/25 320 f9d423cf354d276228b8015554a86b9c2c7e5b0fd79f6be8e8174b151a58c378
layer 99/31 209 4d12e0225ebc35de4ecaaba5e299b8a31fb01c9107d7de39e1f0e741c8c5ec68
layer 111/0 61 8054a2201c903a6b8d2ba1db54e011e7642e3a1b5cc1ae2a660e9dde5c5741e5
layer 125/0 23962 7f3839fba36229ba19f676923320bd91d92ac2be2b0b6fae7f61e67d1d34d35f
layer 126/0 11527 0f6b8c98ad236321589916ada983de0db6d738dba162e0bc0468596cf18bb899
layer 126/2 320 2d5020de0eeb7f41ea767fd393aabd0dd27145196ca0e02532f876f4dd31bb42
layer 126/22 11902 a49d122059b89698f718a6f6a6208c11beaa2c34f20e9a76db436739b33d7b57
layer 126/25 320 221c8c1cead8189b86788482f14b3263c6799a78d5d22757af1a252d049905fb
layer 133/0 9833 c99a90d97aa0ce5e9db0f5de639a10793cc0db8987058518175eecb242a314a5
layer 134/0 2144 dac2d13d8a9b1aff8adb37e97c34d11d0a41e2615d09c996433c0a73fde98247
layer 134/2 378 d96785f07473e526cc831534562eddc39f4faec363a313ee1e2de6eced9a8e85
layer 134/22 5842 2453ac2b1781fa59c7110b6549556440e5eb6d4b9774190fa78f43c508794544
layer 134/25 378 471b04c5fc9ec7a1480133273b404cd4818fbf7dee1cd7a14c745ca7a4f77ac1
layer 189/4 142321 3f4cac7080fcf9cdc22e5965175aca555ff02a4f999ab3cad2234eaf3c1147fc
layer 235/4 35 0dd90915872bb101b96a369204fce3eeb4ccaed0fc527f24dd645d5b8b384840
