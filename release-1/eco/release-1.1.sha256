# Release 1.1 (commit fadacef), the base layout, built with 8 threads
# Written by scripts/release_record.py write, from the sources of a clean
# checkout and the final DEF that make built there from an empty build.
290329f12e291104f94020056294e68f9a348f1abfc3a4f41dca0f8ca14682ca  rtl/adc_capture.sv
65cdcd4519380e1f62f224a550bee823619ee9d4d407e45fd47e5dcc3495a143  rtl/argentite_chip.sv
8698a535d70cea53db5c16243b4b91bda81bfe51d1ccecd7de5a53db74c9cc24  rtl/argentite_core.sv
e8fa067ca79e07c6f62d0d7545457a025918a2fae8be17e955937a43eaf2d665  rtl/async_fifo.sv
7ff03766e9c70f77dff4a76ef78f1cbf03981b14a7bf9bc7e7a06d1a96b785c5  rtl/bin_accumulator.sv
5812529418aad4343a357c30cb068aa76a05320d27fdd813dee44986aa65d5b5  rtl/capture.sv
20acd607e6fad16c68efcf74a8b7ef862a0541e17bd9a04898325a93b85e5573  rtl/cic_decimator.sv
cc3c5a5eab09ed7fdad131be8629ca915613c2cc0d2de939c8f13afcad91c98a  rtl/clock_control.sv
8b554a0b1dac19ecf7b89eccbf9b54414abf0cae1e18a8651ee4ec145785a12a  rtl/clock_gate.sv
880d994599fe6cd65975d243ffe442e1dde5341ae23c19c875303df1505cec6a  rtl/clock_mux.sv
7ca2317a8c16393484435a6259a2f46ecb4821810b005f224b6937d4de50eeea  rtl/envelope_delay.sv
61a92b1406fb3c856b490122e83e907cc6e5fd3f4833243685e2a9cb2b8acffb  rtl/estimator.sv
9885115f987af1e9be796d50cf5fc49a4e874f5d81d5955a2e8250ad0ba1f272  rtl/feedback_demod.sv
d6b1b3c3b874ae9ec9d6cc3467afd829b04fe9f9018e6640224986d8d45a0c87  rtl/image_filter.sv
434cb17b00ff48cc51167d6085d00d5a2ed270785e8ead996fc13585b5cc5211  rtl/interpolator.sv
42c6fdf61fe9fb9e0cc775d72ac9d6d9b5e0feceee8904d28e03418c1f7ed83d  rtl/link_rx.sv
d6d2669075e887eb2271040a36345b099732cd1b123d59b85b6faa5fb5c07e3e  rtl/mbist_collar.sv
5f98c792354b703121e864f73363dfe119eba735ab0672087cf1aeb54ec0fe00  rtl/mbist_ctrl.sv
d3901e6c39e9afa6a87c693ab2339917e474fa69ffc32c6edd13ce589b71d07a  rtl/output_control.sv
ec8642fffc71fcefb5f47a67ef22f9f7e72c5be4d1626a22a3cf6958c1a38f9e  rtl/output_delay.sv
5ba3b2afaba7ec68d519038e662b687c5705170ec53620c8b6f31954c43aa361  rtl/phase_unwrap.sv
14fa8359708275efb5bd40490efedd4af023471ba8037bd905e1d67bd55ec385  rtl/polar_filter.sv
34f21a4fe979680dfbdc83b3545a016e212183fc0ef9acd18f74206c98df07b9  rtl/precorrector.sv
940e130d56e1ebab71e7f85c5c88d8bb44c5b7edaf608c7337ccf69688ef889e  rtl/quadrature_mixer.sv
2cd44f23916f6f97cb9fc14130abdfaacdb959d6e6d399c81f45b4b2a6298b8c  rtl/rate_loop.sv
d728720c76de4176e338f68a60331d4cd05ab8c3a794b4b018bbbbcc67b0cc02  rtl/rect_to_polar.sv
f0f9bcaa9f53595c0916416ed890c4ff4b7b1da23311c6cc36d10a4cefc431cd  rtl/reference_delay.sv
913a6ff0919f1cc1a6c0c65e18296892aabef6511f4dc03dedfedaec3d4983f6  rtl/reg_file.sv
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
b4e504d233660f76c19368706f5d48cfa7fe86c5b6675a1fc09bf27891a39e87  final/argentite_chip.def
