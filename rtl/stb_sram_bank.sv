// Granule bank of two macros, with a gated read clock and a gated write clock
module stb_sram_bank (
  input  logic         clk,
  input  logic         reset_sync,
  input  logic         scan_en,
  input  logic         read_clock_enable,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic [127:0] write_data,
  input  logic [127:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Run the read clock in cycles that may read the bank, the write clock in cycles that write it
  stb_clock_gate u_read_clock_gate (
    .clk        (clk),
    .enable     (read_clock_enable),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (read_clk)
  );

  stb_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (write_enable),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (write_clk)
  );

  // Bits 63:0
  fakeregfile_64x64 u_low (
    .rclk      (read_clk),
    .wclk      (write_clk),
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
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask[127:64]),
    .rdata_out (read_data[127:64])
  );

endmodule
