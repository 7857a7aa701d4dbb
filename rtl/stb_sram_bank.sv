// Granule bank of two macros
module stb_sram_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic [127:0] write_data,
  input  logic [127:0] write_mask
);

  // Bits 63:0
  fakeregfile_64x64 u_low (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask[63:0]),
    .rdata_out (read_data[63:0])
  );

  // Bits 127:64
  fakeregfile_64x64 u_high (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask[127:64]),
    .rdata_out (read_data[127:64])
  );

endmodule
