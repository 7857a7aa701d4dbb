// Store input pipeline
module stb_store_pipe (
  input  logic         clk,
  input  logic         reset_sync,
  input  logic         reset_now,
  input  logic         scan_en,

  // Store port
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [47:4]  st_addr,
  input  logic [15:0]  st_be,
  input  logic [127:0] st_data,
  input  logic         st_tag,
  input  logic         st_tag_only,
  output logic         st_empty,

  // Compare stage
  output logic         compare_valid,
  output logic [47:4]  compare_address,
  input  logic         line_hit_any,
  input  logic [5:0]   line_row,
  input  logic         line_full,
  input  logic         line_occupied_next,
  input  logic         region_hit_any,
  input  logic         tag_full,
  input  logic         tag_occupied_next,

  // Line entry commands
  output logic         line_fresh,
  output logic         line_alloc,
  output logic         line_data,
  output logic         line_tag_only,
  output logic [63:0]  line_bytes,
  output logic [3:0]   line_granule,
  output logic         line_tag,

  // Tag queue commands
  output logic         tag_fresh,
  output logic         tag_alloc,
  output logic         tag_touch,
  output logic         tag_set,

  // Skid slot, seen by loads
  output logic         skid_valid,
  output logic [41:0]  skid_line,

  // Bank write stage, one register set per bank
  output logic [3:0]          write_valid,
  output logic [3:0][5:0]     write_row,
  output logic [3:0][127:0]   write_data,
  output logic [3:0][127:0]   write_mask,

  // Drain triggers
  output logic         store_taken,
  output logic         store_waiting
);

  logic         ready;
  logic         empty;
  logic         in_valid;
  logic [47:4]  in_address;
  logic [15:0]  in_be;
  logic [127:0] in_data;
  logic         in_tag;
  logic         in_tag_only;
  logic [47:4]  skid_address;
  logic [15:0]  skid_be;
  logic [127:0] skid_data;
  logic         skid_tag;
  logic         skid_tag_only;
  logic         in_load;
  logic         in_valid_next;
  logic         skid_load;
  logic         skid_valid_next;
  logic         has_bytes;
  logic         full_write;
  logic         data_store;
  logic         line_wait;
  logic         tag_wait;
  logic         write_load;
  logic [127:0] bit_mask;
  logic         in_clk;
  logic         skid_clk;

  // Take a store
  assign st_ready = ready & !reset_now;
  assign store_taken = st_valid & st_ready;

  // Classify the store in the compare stage
  assign has_bytes = |in_be;
  assign full_write = &in_be;
  assign data_store = !in_tag_only & has_bytes;

  // Wait when no entry of the needed kind is free
  assign line_wait = data_store & !line_hit_any & line_full;
  assign tag_wait = in_tag_only & !line_hit_any & !region_hit_any & tag_full;
  assign store_waiting = in_valid & (line_wait | tag_wait);

  // Command the line entries
  assign line_fresh = in_valid & data_store & !line_full;
  assign line_alloc = in_valid & data_store & !line_hit_any & !line_full;
  assign line_data = in_valid & data_store;
  assign line_tag_only = in_valid & in_tag_only;
  assign line_tag = in_tag & (in_tag_only | full_write);

  for (genvar g = 0; g < 4; g++) begin : g_granule
    assign line_granule[g] = in_address[5:4] == 2'(g);
    assign line_bytes[16*g +: 16] = in_be & {16{line_granule[g] & !in_tag_only}};
  end

  // Command the tag queue. A data store clears the region's held bit even
  // while it waits for a line entry, which is safe because loads of its line
  // are retried until it lands and it supersedes that tag in drain order.
  assign tag_fresh = in_valid & in_tag_only & !region_hit_any & !tag_full;
  assign tag_alloc = tag_fresh & !line_hit_any;
  assign tag_touch = in_valid & (in_tag_only | data_store);
  assign tag_set = in_tag_only & !line_hit_any;

  // Move stores between port, skid slot and compare stage
  assign in_load = (skid_valid | store_taken) & !store_waiting;
  assign in_valid_next = skid_valid | store_taken | store_waiting;
  assign skid_load = store_taken & store_waiting;
  assign skid_valid_next = skid_load | (skid_valid & store_waiting);

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
      empty <= !(in_valid_next | skid_valid_next | line_occupied_next | tag_occupied_next);
    end
  end

  assign st_empty = empty;

  // Load the compare stage
  stb_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_load),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_address <= skid_valid ? skid_address : st_addr;
    in_be <= skid_valid ? skid_be : st_be;
    in_data <= skid_valid ? skid_data : st_data;
    in_tag <= skid_valid ? skid_tag : st_tag;
    in_tag_only <= skid_valid ? skid_tag_only : st_tag_only;
  end

  // Load the skid slot
  stb_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_address <= st_addr;
    skid_be <= st_be;
    skid_data <= st_data;
    skid_tag <= st_tag;
    skid_tag_only <= st_tag_only;
  end

  assign compare_valid = in_valid;
  assign compare_address = in_address;
  assign skid_line = skid_address[47:6];

  // Load the bank write stage. Each bank has its own copy of row, data and
  // bit mask so that every macro pin is driven by a flop placed beside it.
  assign write_load = in_valid & data_store;

  for (genvar b = 0; b < 16; b++) begin : g_mask
    assign bit_mask[8*b +: 8] = {8{in_be[b]}};
  end

  for (genvar g = 0; g < 4; g++) begin : g_bank
    logic         bank_load;
    logic [5:0]   bank_row;
    logic [127:0] bank_data;
    logic [127:0] bank_mask;
    logic         write_clk;

    assign bank_load = write_load & line_granule[g];

    always_ff @(posedge clk) begin
      if (reset_sync) begin
        write_valid[g] <= 1'b0;
      end else begin
        write_valid[g] <= bank_load & !line_wait;
      end
    end

    stb_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (bank_load),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_row <= line_row;
      bank_data <= in_data;
      bank_mask <= bit_mask;
    end

    assign write_row[g] = bank_row;
    assign write_data[g] = bank_data;
    assign write_mask[g] = bank_mask;
  end

endmodule
