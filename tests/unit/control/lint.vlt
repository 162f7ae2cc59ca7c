`verilator_config
lint_off -file "tb/*"
lint_off -rule UNUSEDSIGNAL -file "rtl/sqrd_sram_64x256.sv"
