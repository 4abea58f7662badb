`verilator_config
// Silence warnings in the PDK's cell, pad and SRAM models
lint_off -file "*/libs.ref/*"
