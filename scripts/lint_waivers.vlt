`verilator_config
// kit cell models are read where they lie and are not ours to fix
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
// address bits 1:0 are ignored by the register interface
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_araddr'*"
// only the low half of a write reaches a register
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_wstrb'*"
