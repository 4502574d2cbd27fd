`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*mbc_top.sv" -match "*scan_in*"
