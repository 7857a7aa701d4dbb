// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int cycles;
  int length [CHAINS];
  bit invert [CHAINS];
  bit [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Both clock pins run together in shift
  always #(PERIOD / 2) clock = ~clock;

  vanth_stb dut (
    .clk_core(clock),
    .clk_cfg(clock),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .st_valid(1'b0),
    .st_addr('0),
    .st_be('0),
    .st_data('0),
    .st_tag(1'b0),
    .st_tag_only(1'b0),
    .st_flush(1'b0),
    .ld0_valid(1'b0),
    .ld0_addr('0),
    .ld0_cap(1'b0),
    .ld0_replay(1'b0),
    .ld1_valid(1'b0),
    .ld1_addr('0),
    .ld1_cap(1'b0),
    .ld1_replay(1'b0),
    .dr_ready(1'b0),
    .tg_ready(1'b0),
    .axi_awvalid(1'b0),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr('0),
    .axi_rready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Find the delay at which a chain's output follows its input, for the report of a failing chain
  function automatic string observed_delay(int k);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int n = delay; n < cycles && match; n++) begin
          if (seen[n][k] !== (sent[n - delay][k] ^ polarity[0])) begin
            match = 0;
          end
        end
        if (match) begin
          return $sformatf("the pattern appears after %0d cycles%s", delay, polarity ? ", inverted" : "");
        end
      end
    end
    return "the pattern never appears";
  endfunction

  initial begin
    int failed;
    int checked;
    int wrong;
    int first_wrong;

    // Read the chains from the plusargs
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $error("scan shift: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $error("scan shift: +length%0d missing", k);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", k), value));
      invert[k] = value[0];
    end

    // Shift a random pattern: sample the outputs, then drive the inputs, at each falling edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      seen[n] = scan_out;
      sent[n] = $urandom;
      scan_in = sent[n];
      if (n % 1000 == 0) begin
        $display("scan shift: cycle %0d of %0d", n, cycles);
      end
    end

    // Compare each chain's output with its input, delayed by the chain's length
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      checked = 0;
      wrong = 0;
      first_wrong = -1;
      for (int n = length[k]; n < cycles; n++) begin
        checked++;
        if (seen[n][k] !== (sent[n - length[k]][k] ^ invert[k])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = n;
          end
        end
      end
      if (wrong == 0 && checked > 0) begin
        $display("PASS  chain %0d: %0d flops, %0s, %0d bits out as shifted in", k, length[k],
                 invert[k] ? "inverting" : "not inverting", checked);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d; %0s", k, length[k],
                 wrong, checked, first_wrong, observed_delay(k));
      end
    end

    if (failed == 0) begin
      $display("scan shift: every chain passed");
    end else begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
