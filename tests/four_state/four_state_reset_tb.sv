// Four-state reset testbench
`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 160;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic         st_valid = 1'b0;
  logic [47:4]  st_addr = '0;
  logic [15:0]  st_be = '0;
  logic [127:0] st_data = '0;
  logic         st_tag = 1'b0;
  logic         ld0_valid = 1'b0;
  logic [47:4]  ld0_addr = '0;
  logic         ld1_valid = 1'b0;
  logic [47:4]  ld1_addr = '0;
  logic         dr_ready = 1'b0;
  logic         tg_ready = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rready = 1'b0;

  wire st_ready, st_empty;
  wire fw0_valid, fw1_valid;
  wire [1:0] fw0_status, fw1_status;
  wire dr_valid, tg_valid;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;

  // The configuration clock is divided by two, rising with every second core edge
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;

  vanth_stb dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_addr(st_addr),
    .st_be(st_be),
    .st_data(st_data),
    .st_tag(st_tag),
    .st_tag_only(1'b0),
    .st_flush(1'b0),
    .st_empty(st_empty),
    .ld0_valid(ld0_valid),
    .ld0_addr(ld0_addr),
    .ld0_cap(1'b0),
    .ld0_replay(1'b0),
    .ld1_valid(ld1_valid),
    .ld1_addr(ld1_addr),
    .ld1_cap(1'b0),
    .ld1_replay(1'b0),
    .fw0_valid(fw0_valid),
    .fw0_data(),
    .fw0_mask(),
    .fw0_status(fw0_status),
    .fw1_valid(fw1_valid),
    .fw1_data(),
    .fw1_mask(),
    .fw1_status(fw1_status),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_addr(),
    .dr_data(),
    .dr_be(),
    .tg_valid(tg_valid),
    .tg_ready(tg_ready),
    .tg_addr(),
    .tg_tags(),
    .tg_mask(),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(4'hF),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  localparam int CONTROLS = 19;
  wire [CONTROLS-1:0] control = {st_ready, st_empty, fw0_valid, fw0_status, fw1_valid, fw1_status,
                                 dr_valid, tg_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                                 axi_arready, axi_rvalid, axi_rresp};
  string control_name [CONTROLS] = '{"st_ready", "st_empty", "fw0_valid", "fw0_status[1]", "fw0_status[0]",
                                     "fw1_valid", "fw1_status[1]", "fw1_status[0]", "dr_valid", "tg_valid",
                                     "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]",
                                     "axi_bresp[0]", "axi_arready", "axi_rvalid", "axi_rresp[1]",
                                     "axi_rresp[0]"};
  wire [4:0] core_handshake = {st_ready, fw0_valid, fw1_valid, dr_valid, tg_valid};
  wire [4:0] cfg_handshake = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};

  bit checking = 0;
  bit in_reset = 0;
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int reset_faults = 0;
  int cycle = 0;
  int high_cycles [5];

  // Sample the control outputs just before each core edge
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    #(CORE_PERIOD / 2 - 0.05);
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[CONTROLS-1-i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end
    if (checking) begin
      high_cycles[0] += fw0_valid === 1'b1;
      high_cycles[1] += fw1_valid === 1'b1;
      high_cycles[2] += dr_valid === 1'b1;
      high_cycles[3] += tg_valid === 1'b1;
      high_cycles[4] += axi_rvalid === 1'b1;
    end
    if (in_reset && (core_handshake !== '0 || cfg_handshake !== '0)) begin
      if (reset_faults == 0) begin
        $display("FAIL  cycle %0d: a ready or valid output is %b %b while both resets are asserted",
                 cycle, core_handshake, cfg_handshake);
      end
      reset_faults++;
    end
  end

  // Drive inputs a little after a core edge
  task automatic step(int count = 1);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic configuration_edge();
    do step(); while (clk_cfg !== 1'b1);
  endtask

  // Summarize the unknown outputs and end the run
  task automatic finish_run();
    int failed;
    failed = reset_faults;
    $display("four state: valid high in %0d cycles on fw0, %0d on fw1, %0d on dr, %0d on tg, %0d on axi_r",
             high_cycles[0], high_cycles[1], high_cycles[2], high_cycles[3], high_cycles[4]);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("PASS  %0s known in every cycle after both resets", control_name[i]);
      end else begin
        failed++;
        $display("FAIL  %0s unknown in %0d cycles, first in cycle %0d", control_name[i],
                 unknown_cycles[i], first_unknown[i]);
      end
    end
    if (failed == 0) begin
      $display("four state: every control output known after reset");
    end else begin
      $error("four state: %0d faults", failed);
    end
    $finish;
  endtask

  // End a run whose handshakes never complete
  initial begin
    #(CORE_PERIOD * (RUN_CYCLES + 100));
    $display("FAIL  watchdog: a handshake did not complete by cycle %0d", cycle);
    reset_faults++;
    finish_run();
  end

  initial begin
    bit taken;

    // Start from an unknown state, then assert both resets between edges
    step(3);
    #0.2;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("four state: both resets asserted at %0.3f ns", $realtime);
    in_reset = 1;

    // Release the core reset after 8 core edges and the configuration reset after 8 of its own
    fork
      begin
        step(RESET_CYCLES);
        rst_core_n = 1'b1;
        in_reset = 0;
        $display("four state: rst_core_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        #0.1;
        rst_cfg_n = 1'b1;
        $display("four state: rst_cfg_n released at %0.3f ns", $realtime);
      end
    join
    checking = 1;
    dr_ready = 1'b1;
    tg_ready = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;

    // Idle, then one full store and two loads on its line
    step(16);
    st_valid = 1'b1;
    st_addr = 44'h1234_5678_9AB;
    st_be = 16'hFFFF;
    st_data = {4{32'hC0DE_0001}};
    st_tag = 1'b1;
    do begin
      taken = st_ready === 1'b1;
      step();
    end while (!taken);
    st_valid = 1'b0;
    $display("four state: store taken in cycle %0d", cycle);
    step(4);
    ld0_valid = 1'b1;
    ld0_addr = st_addr;
    ld1_valid = 1'b1;
    ld1_addr = st_addr ^ 44'h1;
    step();
    ld0_valid = 1'b0;
    ld1_valid = 1'b0;

    // One configuration write and one read
    configuration_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = 8'h08;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd40;
    do begin
      taken = axi_awready === 1'b1 && axi_wready === 1'b1;
      configuration_edge();
    end while (!taken);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = 8'h0C;
    do begin
      taken = axi_arready === 1'b1;
      configuration_edge();
    end while (!taken);
    axi_arvalid = 1'b0;
    $display("four state: configuration write and read taken by cycle %0d", cycle);

    // Let the timeout drain the line
    step(RUN_CYCLES - 40);

    finish_run();
  end

endmodule
