// Load forwarding pipeline
module stb_load_pipe #(
  parameter int ENTRIES = 44
) (
  input  logic                      clk,
  input  logic                      reset_sync,
  input  logic                      reset_now,
  input  logic                      scan_en,
  input  logic                      no_forward,
  input  logic                      no_cap_forward,

  // Load port
  input  logic                      ld_valid,
  input  logic [47:4]               ld_addr,
  input  logic                      ld_cap,
  input  logic                      ld_replay,

  // Forward port
  output logic                      fw_valid,
  output logic [127:0]              fw_data,
  output logic [15:0]               fw_mask,
  output logic [1:0]                fw_status,
  output logic                      answer_retry,

  // Lookup address, compared in the entry arrays
  output logic                      look_valid,
  output logic [47:4]               look_address,
  input  logic                      bank_clash,

  // Line entries
  input  logic [ENTRIES-1:0]        line_hit,
  input  logic [ENTRIES-1:0]        line_open,
  input  logic [ENTRIES-1:0]        young_line,
  input  logic [ENTRIES-1:0][63:0]  line_mask,
  input  logic [ENTRIES-1:0][3:0]   line_tags,
  input  logic [ENTRIES-1:0][3:0]   line_held,

  // Tag entries
  input  logic [7:0]                tag_hit,
  input  logic [7:0]                tag_open,
  input  logic [7:0]                young_tag,
  input  logic [7:0][63:0]          tag_tags,
  input  logic [7:0][63:0]          tag_held,

  // Stores not yet in an entry
  input  logic                      store_valid,
  input  logic [41:0]               store_line,
  input  logic                      skid_valid,
  input  logic [41:0]               skid_line,

  // Bank read
  output logic                      bank_request,
  output logic                      bank_may_request,
  output logic [1:0]                bank_granule,
  output logic [5:0]                bank_row,
  output logic                      bank_replay,
  input  logic                      bank_taken,
  input  logic [3:0][127:0]         bank_data,

  // Drain requests
  output logic                      line_request,
  output logic [5:0]                line_request_row,
  output logic                      tag_request,
  output logic [2:0]                tag_request_row
);

  // Stage registers
  logic                look_cap;
  logic                look_replay;
  logic                match_valid;
  logic [15:0]         match_mask;
  logic [15:0]         match_older_mask;
  logic [5:0]          match_row;
  logic                match_open;
  logic [1:0]          match_granule;
  logic                match_cap;
  logic                match_replay;
  logic                match_retry;
  logic                match_refused;
  logic [5:0]          match_holder;
  logic                match_tag_open;
  logic [2:0]          match_tag_row;
  logic                read_valid;
  logic [15:0]         read_mask;
  logic                read_drain_wanted;
  logic                read_tag_known;
  logic                read_tag_set;
  logic                read_retry;
  logic [1:0]          read_granule;
  logic                read_line_open;
  logic [5:0]          read_line_row;
  logic                read_tag_open;
  logic [2:0]          read_tag_row;
  logic                answer_valid;
  logic [127:0]        answer_data;
  logic [15:0]         answer_mask;
  logic [1:0]          answer_status;
  logic                out_valid;
  logic [127:0]        out_data;
  logic [15:0]         out_mask;
  logic [1:0]          out_status;

  // Compare stage signals
  logic [1:0]          look_granule;
  logic [5:0]          look_index;
  logic [ENTRIES-1:0]  open_hit;
  logic [ENTRIES-1:0]  drain_hit;
  logic [ENTRIES-1:0]  young_hit;
  logic [ENTRIES-1:0]  old_hit;
  logic [ENTRIES-1:0]  youngest;
  logic [ENTRIES-1:0]  older;
  logic [15:0]         youngest_mask;
  logic [15:0]         older_mask;
  logic [5:0]          youngest_row;
  logic [ENTRIES-1:0]  held_here;
  logic [ENTRIES-1:0]  set_here;
  logic [7:0]          tag_open_hit;
  logic [7:0]          tag_young_hit;
  logic [7:0]          tag_old_hit;
  logic [7:0]          tag_held_here;
  logic [7:0]          tag_set_here;
  logic [5:0]          holder;
  logic [2:0]          tag_open_row;
  logic                store_conflict;
  logic                forward_refused;

  // Read stage signals
  logic                youngest_bytes;
  logic                other_bytes;
  logic                holds_byte;
  logic                full_granule;
  logic                tag_known;
  logic                tag_set;
  logic                cap_refused;
  logic                drain_wanted;
  logic                bound_retry;

  // Clocks
  logic                look_clk;
  logic                match_clk;
  logic                read_clk;
  logic                answer_clk;
  logic                out_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      look_valid <= 1'b0;
      match_valid <= 1'b0;
      read_valid <= 1'b0;
      answer_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      look_valid <= ld_valid;
      match_valid <= look_valid;
      read_valid <= match_valid;
      answer_valid <= read_valid;
      out_valid <= answer_valid;
    end
  end

  // Take the load address
  stb_clock_gate u_look_gate (
    .clk        (clk),
    .enable     (ld_valid),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_address <= ld_addr;
    look_cap <= ld_cap;
    look_replay <= ld_replay;
  end

  assign look_granule = look_address[5:4];
  assign look_index = look_address[9:4];

  // Split line matches into open, younger-slot and older-slot ones
  assign open_hit = line_hit & line_open;
  assign drain_hit = line_hit & ~line_open;
  assign young_hit = drain_hit & young_line;
  assign old_hit = drain_hit & ~young_line;
  assign youngest = (|open_hit) ? open_hit : ((|young_hit) ? young_hit : drain_hit);
  assign older = line_hit & ~youngest;

  // Gather the granule's bytes of the youngest and the older matches
  always_comb begin
    youngest_mask = '0;
    older_mask = '0;
    youngest_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      youngest_mask = youngest_mask | (line_mask[e][{look_granule, 4'b0000} +: 16] & {16{youngest[e]}});
      older_mask = older_mask | (line_mask[e][{look_granule, 4'b0000} +: 16] & {16{older[e]}});
      youngest_row = youngest_row | (6'(e) & {6{youngest[e]}});
    end
  end

  // Find tag holders of each age
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    assign held_here[e] = line_held[e][look_granule];
    assign set_here[e] = line_tags[e][look_granule];
  end

  for (genvar q = 0; q < 8; q++) begin : g_tag
    assign tag_held_here[q] = tag_held[q][look_index];
    assign tag_set_here[q] = tag_tags[q][look_index];
  end

  assign tag_open_hit = tag_hit & tag_open;
  assign tag_young_hit = tag_hit & ~tag_open & young_tag;
  assign tag_old_hit = tag_hit & ~tag_open & ~young_tag;

  // Collect held and set bits by holder age
  assign holder[0] = |(open_hit & held_here) | |(tag_open_hit & tag_held_here);
  assign holder[1] = |(open_hit & set_here) | |(tag_open_hit & tag_set_here);
  assign holder[2] = |(young_hit & held_here) | |(tag_young_hit & tag_held_here);
  assign holder[3] = |(young_hit & set_here) | |(tag_young_hit & tag_set_here);
  assign holder[4] = |(old_hit & held_here) | |(tag_old_hit & tag_held_here);
  assign holder[5] = |(old_hit & set_here) | |(tag_old_hit & tag_set_here);

  // Encode the open tag entry of the region
  always_comb begin
    tag_open_row = '0;
    for (int q = 0; q < 8; q++) begin
      tag_open_row = tag_open_row | (3'(q) & {3{tag_open_hit[q]}});
    end
  end

  // Retry on a store of the line still in the input pipeline
  assign store_conflict = (store_valid & (store_line == look_address[47:6])) | (skid_valid & (skid_line == look_address[47:6]));

  // Refuse to forward while NO_FORWARD, or NO_CAP_FORWARD for a capability load, is set and the block holds the line or the tag
  assign forward_refused = (no_forward | (no_cap_forward & look_cap)) & (|line_hit | holder[0] | holder[2] | holder[4]);

  stb_clock_gate u_match_gate (
    .clk        (clk),
    .enable     (look_valid),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_mask <= youngest_mask;
    match_older_mask <= older_mask;
    match_row <= youngest_row;
    match_open <= |open_hit;
    match_granule <= look_granule;
    match_cap <= look_cap;
    match_replay <= look_replay;
    match_retry <= store_conflict | bank_clash | forward_refused;
    match_refused <= forward_refused;
    match_holder <= holder;
    match_tag_open <= |tag_open_hit;
    match_tag_row <= tag_open_row;
  end

  // Take the tag from the youngest holder
  assign tag_known = match_holder[0] | match_holder[2] | match_holder[4];
  assign tag_set = match_holder[0] ? match_holder[1] : (match_holder[2] ? match_holder[3] : match_holder[5]);

  // Decide retry reasons 1, 2, 3, 5 and 6 before the bank request
  assign youngest_bytes = |match_mask;
  assign other_bytes = |(match_older_mask & ~match_mask);
  assign holds_byte = youngest_bytes | (|match_older_mask);
  assign full_granule = &match_mask;
  assign cap_refused = match_cap & (holds_byte | tag_known) & !(full_granule & tag_known);
  assign drain_wanted = other_bytes | cap_refused;
  assign bound_retry = match_retry | drain_wanted;

  // Request the bank
  assign bank_request = match_valid & youngest_bytes & !bound_retry;
  // The same request before its retry terms, from match-stage registers alone, which opens the bank's read clock
  assign bank_may_request = match_valid & youngest_bytes;
  assign bank_granule = match_granule;
  assign bank_row = match_row;
  assign bank_replay = match_replay;

  stb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (match_valid),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_mask <= match_mask;
    read_drain_wanted <= drain_wanted | match_refused;
    read_tag_known <= tag_known;
    read_tag_set <= tag_set;
    read_retry <= bound_retry | bank_taken;
    read_granule <= match_granule;
    read_line_open <= match_open;
    read_line_row <= match_row;
    read_tag_open <= match_tag_open;
    read_tag_row <= match_tag_row;
  end

  // Make matched open entries eligible to drain
  assign line_request = read_valid & read_drain_wanted & read_line_open;
  assign line_request_row = read_line_row;
  assign tag_request = read_valid & read_drain_wanted & read_tag_open;
  assign tag_request_row = read_tag_row;

  stb_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (read_valid),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= bank_data[read_granule];
    answer_mask <= read_retry ? 16'h0000 : read_mask;
    answer_status <= read_retry ? 2'd3 : {read_tag_known & read_tag_set, read_tag_known & !read_tag_set};
  end

  // Mask bytes into the output flops
  stb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (answer_valid),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int b = 0; b < 16; b++) begin
      out_data[8*b +: 8] <= answer_data[8*b +: 8] & {8{answer_mask[b]}};
    end
    out_mask <= answer_mask;
    out_status <= answer_status;
  end

  // Drive the forward port, zero while not valid
  assign fw_valid = out_valid & !reset_now;
  assign fw_data = out_data & {128{fw_valid}};
  assign fw_mask = out_mask & {16{fw_valid}};
  assign fw_status = out_status & {2{fw_valid}};
  assign answer_retry = out_valid & (out_status == 2'd3);

endmodule
