# Release 1.3 hand-off (make -j3 handoff, 2026-12-22, release commit 658e238)
# Written by scripts/handoff_manifest.py write: each file of the hand-off's
# MANIFEST, GDS with its dates set to zero and SPEF without its *DATE line.
ac4cd23475910bda01492caa0b526867ca93003985d9bc3f6b20d2e85c06c2b6  argentite_chip.gds
2a2d8bdcaebba48a17671f696663bbac2261db3edf1f826f8eda91a9b2172b4f  gds_layers.txt
2df36f35fe68577ae69d8244c29d17aef619fa0b1d3dbca722d52e9e166befc3  argentite_chip.lef
ddf5ddfac59bcf302edd0594654740c543cdf1d86574decf48a63da4ad533fa0  argentite_chip.v
6f8d914c58a9211f1b6d5784e3bd9bd36744a180364300d3111a8c313969dcfe  argentite_chip_power.v
e011f6e172cb8fc1650bb396c5acb03dac5c67f3113d74c0ef417f193f6ed5c4  argentite_chip_slow_1p08V_125C.spef
2b77b91a1e0a90880fc8e8312790cac80b759cdbe960b0542dbfb48ea1dc3190  argentite_chip_typ_1p20V_25C.spef
70e3383ec8190d6ed20c54d4b24e453a60ab983b33f40864fe0bb556a83e9c85  argentite_chip_fast_1p32V_m40C.spef
e88ecb5157b384fdc6cc07361efdfd217dfd465da19368e3c212e6599c9adb4d  argentite_chip_slow_1p08V_125C.lib
14b629d9629efb14412d5cb60841a23fec7c73a4b0b01122c1122f17bc680729  argentite_chip_typ_1p20V_25C.lib
9184819816ca75e22dc4f88bd1adb07f7a2ecec499a29b33c240e4eedc22d8ad  argentite_chip_fast_1p32V_m40C.lib
4a96c79c797fb7184eaa9d05f480f45df55a8d6bebea14454b8bcfc248330cd5  func_slow_1p08V_125C.sdc
143994c7f7e463516feb7279ad9d636beaff2d136111f7ebcb6fa79e485ae563  shift_slow_1p08V_125C.sdc
2c1f06db880dbfbdfbe454f488621c631df77c4c65756a4b0d3bb23199b9ffb3  bist_slow_1p08V_125C.sdc
0ac1e333d2637662503d6942ae9849de52243439b72b5e872c05c0bac35a0c18  func_typ_1p20V_25C.sdc
aa7d9737eae9913796dbe67d9b8e4c25947ed4b4e680596e45005a7ab657081a  shift_typ_1p20V_25C.sdc
2b58727c6d8d62c6efcd666111bed6bbfeaeadaa7d66f7f1e5baba9ea7622db6  bist_typ_1p20V_25C.sdc
b3c5ad6d720cecfb9971e6d0a9ce335929fe1ae18358640497479a0588945130  func_fast_1p32V_m40C.sdc
18cb01326f948b966e7db30c0f3cf5bbf8b0316511cb2043894f804e68316ec0  shift_fast_1p32V_m40C.sdc
df0c0369500b6a74d94e3e39f783ae4d08d96cf971f893b518b24bd85a6c7938  bist_fast_1p32V_m40C.sdc
66d2d27fce393f4d211ddde4662ac067ca697219d120663023f61c73a1b6a3f4  pinout.rst
64a2fb830d2629cc6dcac602e9a788d0c73fa2bc547ba5633f3748bcdf178e8e  scan_chains.txt
1762f444dc7694a9c13a90b94b87b1580f8a188b7e72c2c9ef12a8406b431270  spare_cells.txt
31bf510553aaa86d91fd8665219fd2f51e7ecc8f96b93812a51a6dbbd309d7bc  revision_ties.txt
9d6bca811524979cc3a7e4723845597d1eb434fc0402b6bd00a2804d2a44a704  timing.txt
6e1b82d48525c8b867e98212474712fd348f0d0424f61eec59a0f4ad49525d7f  used_spares.txt
ed87de598dfa050be323fbeabbddc7a4aeb61eda18278e26fee2a006ed4c8a6d  masks.txt
