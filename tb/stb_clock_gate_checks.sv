// Bank clock gate checks

// The checker is bound into the bank arbiter and reads the load pipes and
// banks by upward names. Like the invariant checker it stays out of the
// sign-off bench, which must not reach inside the design.
bind stb_bank_arbiter stb_clock_gate_checks u_clock_gate_checks (
  .clk        (clk),
  .reset_sync (reset_sync),
  .head_need  (head_need),
  .young_need (young_need)
);

module stb_clock_gate_checks (
  input logic       clk,
  input logic       reset_sync,
  input logic [3:0] head_need,
  input logic [3:0] young_need
);

  logic       armed = 1'b0;
  logic [3:0] read_busy;
  logic [3:0] write_busy;
  logic [1:0] load_bytes;
  logic [1:0][1:0] load_granule;
  logic [7:0] read_clock;
  logic [7:0] write_clock;
  logic [7:0] read_pin;
  logic [7:0] write_pin;

  // Values at the last core clock edge
  logic       edge_armed = 1'b0;
  logic       edge_reset;
  logic       edge_scan;
  logic       edge_window;
  logic [3:0] edge_read_busy;
  logic [3:0] edge_write_busy;
  logic [7:0] edge_read;
  logic [7:0] edge_write;

  // Macro clock edges since the last falling core clock edge
  logic [7:0] read_rose = '0;
  logic [7:0] write_rose = '0;

  // Workload window counts
  int unsigned window_cycles = 0;
  int unsigned read_clock_cycles[8];
  int unsigned reads[8];
  int unsigned write_clock_cycles[8];
  int unsigned writes[8];
  bit          figures_printed = 1'b0;

  // Find the loads in their match stage that hold youngest bytes
  assign load_bytes[0] = vanth_stb.u_load0.match_valid & (|vanth_stb.u_load0.match_mask);
  assign load_bytes[1] = vanth_stb.u_load1.match_valid & (|vanth_stb.u_load1.match_mask);
  assign load_granule[0] = vanth_stb.u_load0.match_granule;
  assign load_granule[1] = vanth_stb.u_load1.match_granule;

  // Macro 2g holds bits 63:0 of bank g and macro 2g+1 bits 127:64
  for (genvar g = 0; g < 4; g++) begin : g_bank
    assign read_busy[g] = (load_bytes[0] & (load_granule[0] == 2'(g))) | (load_bytes[1] & (load_granule[1] == 2'(g))) |
                          head_need[g] | young_need[g];
    assign write_busy[g] = vanth_stb.write_valid[g];

    assign read_clock[2*g] = vanth_stb.g_bank[g].u_bank.u_low.rclk;
    assign write_clock[2*g] = vanth_stb.g_bank[g].u_bank.u_low.wclk;
    assign read_pin[2*g] = vanth_stb.g_bank[g].u_bank.u_low.ren_in;
    assign write_pin[2*g] = vanth_stb.g_bank[g].u_bank.u_low.wen_in;
    assign read_clock[2*g+1] = vanth_stb.g_bank[g].u_bank.u_high.rclk;
    assign write_clock[2*g+1] = vanth_stb.g_bank[g].u_bank.u_high.wclk;
    assign read_pin[2*g+1] = vanth_stb.g_bank[g].u_bank.u_high.ren_in;
    assign write_pin[2*g+1] = vanth_stb.g_bank[g].u_bank.u_high.wen_in;
  end

  // Note each rising edge at the macro clock pins
  for (genvar m = 0; m < 8; m++) begin : g_macro
    always @(posedge read_clock[m]) read_rose[m] = 1'b1;
    always @(posedge write_clock[m]) write_rose[m] = 1'b1;
  end

  // Arm at the first synchronous reset and sample each core clock edge
  always_ff @(posedge clk) begin
    if (reset_sync) armed <= 1'b1;
    edge_armed <= armed;
    edge_reset <= reset_sync;
    edge_scan <= vanth_stb.scan_en;
    edge_window <= vanth_stb_tb.window_on;
    edge_read_busy <= read_busy;
    edge_write_busy <= write_busy;
    edge_read <= read_pin;
    edge_write <= write_pin;
  end

  // Judge each edge in the middle of its cycle, when every gated clock that
  // rose with it has done so. In reset only the forced opening is checked.
  always @(negedge clk) begin
    if (edge_armed && !edge_scan) begin
      for (int m = 0; m < 8; m++) begin
        if (edge_reset) begin
          forced_open: assert (read_rose[m] && write_rose[m])
            else $error("macro %0d: clock shut in reset (read %0d, write %0d)", m, read_rose[m], write_rose[m]);
        end else begin
          read_clocked: assert (!edge_read[m] || read_rose[m])
            else $error("macro %0d: read (ren_in) at an edge where rclk did not rise", m);
          write_clocked: assert (!edge_write[m] || write_rose[m])
            else $error("macro %0d: write (wen_in) at an edge where wclk did not rise", m);
          read_idle_shut: assert (!read_rose[m] || edge_read_busy[m/2])
            else $error("macro %0d: rclk rose at an edge that is idle for bank %0d", m, m / 2);
          read_busy_open: assert (read_rose[m] || !edge_read_busy[m/2])
            else $error("macro %0d: rclk did not rise at an edge that bank %0d may read", m, m / 2);
          write_idle_shut: assert (!write_rose[m] || edge_write_busy[m/2])
            else $error("macro %0d: wclk rose at an edge where bank %0d has no write", m, m / 2);
        end
      end

      // Count the workload window outside reset
      if (edge_window && !edge_reset) begin
        window_cycles++;
        for (int m = 0; m < 8; m++) begin
          read_clock_cycles[m] += 32'(read_rose[m]);
          reads[m] += 32'(edge_read[m]);
          write_clock_cycles[m] += 32'(write_rose[m]);
          writes[m] += 32'(edge_write[m]);
        end
      end
    end

    // Print the window's figures once it closes
    if (!edge_window && window_cycles > 0 && !figures_printed) begin
      figures_printed = 1'b1;
      $display("clock gates over the workload window of %0d cycles:", window_cycles);
      for (int m = 0; m < 8; m++) begin
        $display("  macro %0d: read clock %0.1f%% (reads %0.1f%%), write clock %0.1f%% (writes %0.1f%%)", m,
                 percent(read_clock_cycles[m]), percent(reads[m]), percent(write_clock_cycles[m]), percent(writes[m]));
      end
      $display("FIGURE clock_gate_window_cycles %0d", window_cycles);
      for (int m = 0; m < 8; m++) begin
        $display("FIGURE macro%0d_read_clock_cycles %0d", m, read_clock_cycles[m]);
        $display("FIGURE macro%0d_reads %0d", m, reads[m]);
        $display("FIGURE macro%0d_write_clock_cycles %0d", m, write_clock_cycles[m]);
        $display("FIGURE macro%0d_writes %0d", m, writes[m]);
      end
    end

    read_rose = '0;
    write_rose = '0;
  end

  function automatic real percent(int unsigned count);
    return 100.0 * real'(count) / real'(window_cycles);
  endfunction

endmodule
