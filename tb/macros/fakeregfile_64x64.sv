module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // an unknown enable or address spoils what it could have touched
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // rdata_out holds while ren_in is low; a read beside a write to the same
  // word on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
