module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // single port: a write leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
