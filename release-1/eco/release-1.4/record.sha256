# Release 1.4, built with 8 threads
# Written by scripts/release_record.py write, from the sources of a clean
# checkout and the final DEF that make built there from an empty build.
290329f12e291104f94020056294e68f9a348f1abfc3a4f41dca0f8ca14682ca  rtl/adc_capture.sv
65cdcd4519380e1f62f224a550bee823619ee9d4d407e45fd47e5dcc3495a143  rtl/argentite_chip.sv
dce632fe23f7d9069e6156f79756dc2fcd8487b01b6ab1ff6b8140c7c7d924b9  rtl/argentite_core.sv
e8fa067ca79e07c6f62d0d7545457a025918a2fae8be17e955937a43eaf2d665  rtl/async_fifo.sv
7ff03766e9c70f77dff4a76ef78f1cbf03981b14a7bf9bc7e7a06d1a96b785c5  rtl/bin_accumulator.sv
5812529418aad4343a357c30cb068aa76a05320d27fdd813dee44986aa65d5b5  rtl/capture.sv
20acd607e6fad16c68efcf74a8b7ef862a0541e17bd9a04898325a93b85e5573  rtl/cic_decimator.sv
cc3c5a5eab09ed7fdad131be8629ca915613c2cc0d2de939c8f13afcad91c98a  rtl/clock_control.sv
8b554a0b1dac19ecf7b89eccbf9b54414abf0cae1e18a8651ee4ec145785a12a  rtl/clock_gate.sv
880d994599fe6cd65975d243ffe442e1dde5341ae23c19c875303df1505cec6a  rtl/clock_mux.sv
b96ee4f08b7fd68d219102119814da5ad53c425582be3ede5268cfc2fbd2a77a  rtl/envelope_delay.sv
61a92b1406fb3c856b490122e83e907cc6e5fd3f4833243685e2a9cb2b8acffb  rtl/estimator.sv
9885115f987af1e9be796d50cf5fc49a4e874f5d81d5955a2e8250ad0ba1f272  rtl/feedback_demod.sv
d6b1b3c3b874ae9ec9d6cc3467afd829b04fe9f9018e6640224986d8d45a0c87  rtl/image_filter.sv
434cb17b00ff48cc51167d6085d00d5a2ed270785e8ead996fc13585b5cc5211  rtl/interpolator.sv
42c6fdf61fe9fb9e0cc775d72ac9d6d9b5e0feceee8904d28e03418c1f7ed83d  rtl/link_rx.sv
d6d2669075e887eb2271040a36345b099732cd1b123d59b85b6faa5fb5c07e3e  rtl/mbist_collar.sv
5f98c792354b703121e864f73363dfe119eba735ab0672087cf1aeb54ec0fe00  rtl/mbist_ctrl.sv
582feb10c60b6a9c2d4c1c6a6903bafdf304cd104ada7e0a09a5f78fe5aec42c  rtl/output_control.sv
ec8642fffc71fcefb5f47a67ef22f9f7e72c5be4d1626a22a3cf6958c1a38f9e  rtl/output_delay.sv
5ba3b2afaba7ec68d519038e662b687c5705170ec53620c8b6f31954c43aa361  rtl/phase_unwrap.sv
14fa8359708275efb5bd40490efedd4af023471ba8037bd905e1d67bd55ec385  rtl/polar_filter.sv
34f21a4fe979680dfbdc83b3545a016e212183fc0ef9acd18f74206c98df07b9  rtl/precorrector.sv
940e130d56e1ebab71e7f85c5c88d8bb44c5b7edaf608c7337ccf69688ef889e  rtl/quadrature_mixer.sv
2cd44f23916f6f97cb9fc14130abdfaacdb959d6e6d399c81f45b4b2a6298b8c  rtl/rate_loop.sv
d728720c76de4176e338f68a60331d4cd05ab8c3a794b4b018bbbbcc67b0cc02  rtl/rect_to_polar.sv
f0f9bcaa9f53595c0916416ed890c4ff4b7b1da23311c6cc36d10a4cefc431cd  rtl/reference_delay.sv
5feb38313532751935ed088bc4734b878134be5541df027aa85808f51c6f7116  rtl/reg_file.sv
2cfc7461b38a78aae2227d692bcbab28ad5dc5a920c9fa56e3874436a613da86  rtl/reset_sync.sv
a39b7f047b0f6dccdca554e0b90c1ab8d35615dca07eb83e5791c3c8ae9dae6d  rtl/rf_synth.sv
0810039d4829e09671676cd4be363208a3d77e28d4b39359740f9186a6a412e5  rtl/serial_arithmetic.sv
995deedff1105e0e66b6f359dff04408532ba6f0010fe11b765cffb9d9d5cedd  rtl/sine_table.sv
8319b147c864c0b0314062a0442291d221f17e63e22c06a81e707732e6d40736  rtl/spi_slave.sv
eadddc01c1c2c9c704a2f844c80a10854ec46310ece6605343e1d6a22c26ff49  rtl/sram_1p_256x16.sv
dd7b5d2e284890621a69cabd953ddc7a356a59b2fb1066b4ab2557b9eef32f31  rtl/sram_1p_256x32.sv
8428b8df4749c5ab6a5dd6c7dbe780c0b9b8ceca18d211e17f2254c2196ff029  rtl/sram_1p_512x64.sv
c78b0ba6bd06beaeeabc0ffbdb86e9ebbcc1496988c4bf9c4d2c41bc4c1b990b  rtl/sram_2p_1024x32.sv
8a8a4c988848b36c992ec509b03098fed7c708531202d0ef75b5a48a200185cf  rtl/sram_2p_512x32.sv
54ecac1cd3e230a83c970da631e3cc0ab96f21c306f7560c1291e61695588472  rtl/sync_2ff.sv
2753c07e8e6ca12f13c1e9f1604b2a907ebad48c4e48cef756f087eba7b4e464  rtl/update_engine.sv
45da475bbc083f5c3fe2cabffa8b990b5cf26a39053d0cbfdd9edff015d26399  tb/argentite_tb.sv
44be6fa0e804674fc55a9ee2bd4b4c32006e86cb975cde34db7c3dfa16fdbe3e  tb/link_source.sv
5517ac6be42f914599660fe9b72249ffaa69751553c6523323b695ac02e11162  tb/pa_adc_model.sv
eec3dd40b0b98d25a0459f7200ac134dbd4fcf184d4e04d5f65a6ad6516fadbe  tb/proof_rules.sv
346eeee3e1769bc9ef3f50ca791be5fb6b8fc1edf7ab2e338ffd8df357d07b67  tb/spi_host.sv
29c7c34866d80f6831170d6de876ce4eab0cd7ff630e4139a1e1f950eaf5ebcd  tb/sram_models.sv
7d4f094b26c8a6ca5b5c2a754abc8278ae6906d056ecca28df232ae9d13170e3  tests/cases/reg_file/gen_map.py
785def149fa414f0243ebb9da51b9b9dc30ec4eadc3dc08f01afa52504f32f38  tests/cases/reg_file/map.hex
395fda6c935bd2f7e79d7e8db715b8acb890eff13610138be68445c44aafaecf  tests/units/README.rst
e86b1677254ad1ffa3105acb49ad2da28e7a298bea2743f611c8b8a1853d5503  tests/units/adc_capture_tb.sv
aa0b75ef6911fd0e1be066bd0dc22272dafa749a2248bcdb7b86795c97250297  tests/units/async_fifo_tb.sv
e3fd8388a5aded92c0a6448a01b9a449603fe286cabe8886caa477fb774fe46d  tests/units/bist_port_monitor.sv
59596d06c2541103d4463c8d034da8b801ee22131c5aec17d52756ccc1ba342a  tests/units/capture_sram_model.sv
317b5b484bb350c76d52f1036565b3637629d1ce3e3dbe3a7b310b09cc89f38f  tests/units/capture_tb.sv
1b5c110cd0e214e63726f419ba3de63322b4e2e73eb34c9e9bcdaa62dd0cc115  tests/units/clock_control_tb.sv
a4b82605a445c4b3062d2692136c9ba314b5d8f79e9b2b225030ea8504670272  tests/units/envelope_delay_tb.sv
5d08b4e3bb955bc61dad02dd08a9048be772be8ebcd742f3d72836ad39aa4890  tests/units/estimator_memory.sv
6a583243bedaaf028941d9934f92754765bef37034619b383257aa50104e10c4  tests/units/estimator_tb.sv
cda03ddbd00acd747fe54bc23adefd1a8809ea300a0b3ab295b672e72ecba206  tests/units/feedback_demod_tb.sv
3806742bed8076f286cffe64c527eac39949ad656d26f6eebe6f4133fdfa9ef8  tests/units/interpolator_tb.sv
4b02d2012fe34cc6738a47432dd82c9439e73c9a9cb852f06f1b4813382575b9  tests/units/kit.vlt
14221d0473ee100f4fa15d03e4d750b36174732e55e19458e494e10a7c9ac61a  tests/units/link_rx_tb.sv
bc4c605b5b5fc98ecad67c736eac2b65fcb0458b605c249445f41619c5f95947  tests/units/mbist_collar_tb.sv
e988fb2c3f1bef7753609b5651210c35f9c151a4dace781200aa55a409657733  tests/units/mbist_tb.sv
5a796b0b06751f1f8270ee466a504abccec29b52b3fcd90b02e58b68807d8041  tests/units/memory_port_driver.sv
d01880b8a7f6f0b84b7eb8e31289ed3ff4b570d4933171d56e0fb2c8c67f8d5d  tests/units/output_control_tb.sv
8fd638fafdc2095ad12c374da5a3dbca35c07a2ea853986d1c1f2eb482dc681b  tests/units/output_delay_tb.sv
d2f140209d7eb1e1ebb873abf2b14e1aabb1746db53f9b2ae6c2c6aa5e52d36c  tests/units/polar_filter_tb.sv
534c80b10411dca0f85a8b5d2b1427d0b4135873f7feef440a7168b3f8e8158b  tests/units/precorrector_tb.sv
7b20baca1b43f61b2ff5822b21930d95c99f026fda9ac4439e2853e248dd3845  tests/units/rect_to_polar_tb.sv
e5d4a98cfb4c01c1ea3179a7c221748256cbb8a72acaecd2d0a66083d9f45e46  tests/units/reg_file_tb.sv
4ca5406acf7823a9438f433014a48b0ac1fd29a9825c27b7175e91e99d2a95ad  tests/units/reset_sync_tb.sv
fab20bf88083b40387bd52c81d7d9e041ab8366f45880daa5df6a81ca9dfdcf7  tests/units/rf_synth_tb.sv
9ba5e03fae3a81e76ac2de1e010a0be655fde64e63d4569fbfc57ef66cc8405e  tests/units/spi_host.svh
886756bd214200e2fd8539f549cca5b1443628929b35e17527c5963715b06b97  tests/units/spi_slave_tb.sv
9ddd277727f31c11e3b7a27fb33a6fd12916cd71a921934ba4ca074d036c42cf  tests/units/sram_port_model.sv
e4268e65aad5212321729357106e994ad2401ff52f1dd5b10fe77d7de3882e61  tests/units/window_responder.sv
ffe3a6930fc2126cf3d56d1d201af58ac62e6557c3306d16743a86e15d4c2a3f  final/argentite_chip.def
