`verilator_config
// kit cell models are read where they lie and are not ours to fix
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
// address bits 1:0 are ignored by the register interface
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_araddr'*"
// only the low half of a write reaches a register
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_wdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_config.sv" -match "*'csr_wstrb'*"
// reserved and ignored descriptor bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_ingress.sv" -match "*'rx_desc_tdata'*"
// the queue word leaves the top bits of both queue-state macros unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/rbs_queue_state.sv" -match "*'ram_rd_*'*"
// the clk_rx bench models its neighbours with plain procedural code
lint_off -rule BLKSEQ -file "*tests/units/tb_rx_path.sv"
lint_off -rule INITIALDLY -file "*tests/units/tb_rx_path.sv"
