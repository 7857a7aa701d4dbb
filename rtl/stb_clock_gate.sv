// Clock gate wrapper
module stb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate for its group or while reset is applied
  assign cell_enable = enable | force_open;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
