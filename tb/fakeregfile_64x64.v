// Register file macro model
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  reg [63:0] read_word;

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read a word and hold it until the next read. A write to the same word
  // on the same edge is not seen.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
    end
  end

  assign rdata_out = read_word;

endmodule
