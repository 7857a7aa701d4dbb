// Bank read arbiter
module stb_bank_arbiter (
  input  logic            clk,
  input  logic            reset_sync,

  // Load requests
  input  logic            load0_request,
  input  logic            load0_may_request,
  input  logic [1:0]      load0_bank,
  input  logic [5:0]      load0_row,
  input  logic            load0_replay,
  input  logic            load1_request,
  input  logic            load1_may_request,
  input  logic [1:0]      load1_bank,
  input  logic [5:0]      load1_row,
  input  logic            load1_replay,
  output logic            load0_taken,
  output logic            load1_taken,

  // Drain requests, older slot first
  input  logic [3:0]      head_need,
  input  logic [5:0]      head_row,
  input  logic [3:0]      young_need,
  input  logic [5:0]      young_row,
  output logic [3:0]      head_grant,
  output logic [3:0]      young_grant,

  // Bank read ports
  output logic [3:0]      bank_read,
  output logic [3:0][5:0] bank_row,

  // Read clock enables, a superset of bank_read that leaves out the grant and the load's retry terms
  output logic [3:0]      bank_read_clock
);

  logic [3:0] refused_last;
  logic [3:0] refused_before;
  logic [3:0] refused;
  logic [3:0] steal;

  for (genvar g = 0; g < 4; g++) begin : g_bank
    logic       load0_on;
    logic       load1_on;
    logic       load_on;
    logic       load_replay;
    logic [5:0] load_row;

    // Find the load on this bank
    assign load0_on = load0_request & (load0_bank == 2'(g));
    assign load1_on = load1_request & (load1_bank == 2'(g));
    assign load_on = load0_on | load1_on;
    assign load_replay = (load0_on & load0_replay) | (load1_on & load1_replay);
    assign load_row = load0_on ? load0_row : load1_row;

    // Take the bank after two refused cycles, never from a replay
    assign steal[g] = head_need[g] & load_on & refused_last[g] & refused_before[g] & !load_replay;
    assign refused[g] = head_need[g] & load_on & !steal[g];

    // Grant free banks to the drain
    assign head_grant[g] = head_need[g] & (!load_on | steal[g]);
    assign young_grant[g] = young_need[g] & !head_need[g] & !load_on;

    // Drive the bank
    assign bank_read[g] = load_on | head_grant[g] | young_grant[g];
    assign bank_row[g] = head_grant[g] ? head_row : (young_grant[g] ? young_row : load_row);

    // Open the read clock for any load that may request the bank, and for either slot's need
    assign bank_read_clock[g] = (load0_may_request & (load0_bank == 2'(g))) | (load1_may_request & (load1_bank == 2'(g))) |
                                head_need[g] | young_need[g];
  end

  // Remember refusals of the older slot
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      refused_last <= '0;
      refused_before <= '0;
    end else begin
      refused_last <= refused;
      refused_before <= refused_last;
    end
  end

  assign load0_taken = load0_request & steal[load0_bank];
  assign load1_taken = load1_request & steal[load1_bank];

endmodule
