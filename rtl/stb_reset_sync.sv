// Reset synchronizer
module stb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_now,
  output logic reset_sync
);

  logic release_first;
  logic release_second;
  logic assert_first;
  logic assert_second;

  // Clear at once, release over two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Delay assertion by two more edges
  always_ff @(posedge clk) begin
    assert_first <= release_second;
    assert_second <= assert_first;
  end

  // The immediate reset is held until the synchronized reset has been
  // released, so no ready output rises while the logic behind it is cleared.
  assign reset_now = !(release_second & assert_second) & !scan_mode;
  assign reset_sync = !assert_second & !scan_mode;

endmodule
