// Line entry array
module stb_line_entries #(
  parameter  int ENTRIES = 44,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                       clk,
  input  logic                       reset_sync,
  input  logic                       scan_en,

  // Store compare and update
  input  logic [41:0]                store_line,
  input  logic                       store_fresh,
  input  logic                       store_alloc,
  input  logic                       store_data,
  input  logic                       store_tag_only,
  input  logic [63:0]                store_bytes,
  input  logic [3:0]                 store_granule,
  input  logic                       store_tag,
  output logic                       store_hit_any,
  output logic [5:0]                 store_row,
  output logic                       line_full,
  output logic [COUNT_BITS-1:0]      line_count,
  output logic                       line_occupied_next,

  // Load compare
  input  logic [41:0]                load0_line,
  input  logic [41:0]                load1_line,
  output logic [ENTRIES-1:0]         load0_hit,
  output logic [ENTRIES-1:0]         load1_hit,

  // Drain requests from retried loads
  input  logic                       request0_valid,
  input  logic [5:0]                 request0_row,
  input  logic                       request1_valid,
  input  logic [5:0]                 request1_row,
  output logic                       request_any,

  // Seal and free
  input  logic                       seal,
  output logic [5:0]                 seal_row,
  output logic                       seal_complete,
  input  logic                       free,
  input  logic [5:0]                 free_row,

  // Entry fields
  output logic [ENTRIES-1:0]         entry_open,
  output logic [ENTRIES-1:0][41:0]   entry_line,
  output logic [ENTRIES-1:0][63:0]   entry_mask,
  output logic [ENTRIES-1:0][3:0]    entry_granules,
  output logic [ENTRIES-1:0][3:0]    entry_tags,
  output logic [ENTRIES-1:0][3:0]    entry_held
);

  localparam logic [5:0] LAST_ROW = 6'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(ENTRIES);

  logic [5:0]            tail_row;
  logic [5:0]            seal_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [ENTRIES-1:0]    store_hit;
  logic [ENTRIES-1:0]    entry_complete;
  logic [ENTRIES-1:0]    entry_request;
  logic [5:0]            hit_row;

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam logic [5:0] ROW = 6'(e);

    logic        valid;
    logic        draining;
    logic        request;
    logic [41:0] line_address;
    logic [63:0] byte_mask;
    logic [3:0]  tags;
    logic [3:0]  held;
    logic        fresh_here;
    logic        alloc_here;
    logic        merge_here;
    logic        tag_here;
    logic        seal_here;
    logic        free_here;
    logic        request_here;
    logic        fields_load;
    logic        address_clk;
    logic        fields_clk;

    // Compare lines
    assign entry_open[e] = valid & !draining;
    assign store_hit[e] = entry_open[e] & (line_address == store_line);
    assign load0_hit[e] = valid & (line_address == load0_line);
    assign load1_hit[e] = valid & (line_address == load1_line);

    // Decode updates. The tail entry is free while the array is not full, so
    // its fields are prepared for every data store and only the valid bit
    // waits for the late line-hit result.
    assign fresh_here = store_fresh & (tail_row == ROW);
    assign alloc_here = store_alloc & (tail_row == ROW);
    assign merge_here = store_data & store_hit[e];
    assign tag_here = store_tag_only & store_hit[e];
    assign seal_here = seal & (seal_pointer == ROW);
    assign free_here = free & (free_row == ROW);
    assign request_here = (request0_valid & (request0_row == ROW)) | (request1_valid & (request1_row == ROW));
    assign fields_load = fresh_here | merge_here | tag_here;

    // Track entry state
    always_ff @(posedge clk) begin
      if (reset_sync) begin
        valid <= 1'b0;
        draining <= 1'b0;
        request <= 1'b0;
      end else begin
        valid <= alloc_here | (valid & !free_here);
        draining <= !fresh_here & (draining | seal_here);
        request <= !fresh_here & (request | request_here);
      end
    end

    // Load line address for allocation
    stb_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (fresh_here),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      line_address <= store_line;
    end

    // Merge bytes and tags
    stb_clock_gate u_fields_gate (
      .clk        (clk),
      .enable     (fields_load),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      byte_mask <= (byte_mask & {64{!fresh_here}}) | store_bytes;
      tags <= (tags & ~store_granule & {4{!fresh_here}}) | (store_granule & {4{store_tag}});
      held <= (held & {4{!fresh_here}}) | store_granule;
    end

    // Export fields
    assign entry_line[e] = line_address;
    assign entry_mask[e] = byte_mask;
    assign entry_tags[e] = tags;
    assign entry_held[e] = held;
    assign entry_request[e] = request;
    assign entry_complete[e] = &byte_mask;

    for (genvar g = 0; g < 4; g++) begin : g_granule
      assign entry_granules[e][g] = |byte_mask[16*g +: 16];
    end
  end

  // Encode the store hit
  always_comb begin
    hit_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_row = hit_row | (6'(e) & {6{store_hit[e]}});
    end
  end

  assign store_hit_any = |store_hit;
  assign store_row = store_hit_any ? hit_row : tail_row;

  // Count entries in use. The free from the drain port's ready selects
  // between two precomputed counts, to keep the path after ready short.
  assign count_up = store_alloc ? count + 1'b1 : count;
  assign count_down = store_alloc ? count : count - 1'b1;
  assign count_next = free ? count_down : count_up;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      tail_row <= '0;
      seal_pointer <= '0;
      count <= '0;
    end else begin
      if (store_alloc) begin
        tail_row <= (tail_row == LAST_ROW) ? 6'd0 : tail_row + 6'd1;
      end
      if (seal) begin
        seal_pointer <= (seal_pointer == LAST_ROW) ? 6'd0 : seal_pointer + 6'd1;
      end
      count <= count_next;
    end
  end

  // Select the completion of the entry at the seal pointer
  always_comb begin
    seal_complete = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      seal_complete = seal_complete | (entry_complete[e] & (seal_pointer == 6'(e)));
    end
  end

  assign line_count = count;
  assign line_full = count == FULL_COUNT;
  assign line_occupied_next = free ? (count_down != '0) : (count_up != '0);
  assign seal_row = seal_pointer;
  assign request_any = |(entry_request & entry_open);

endmodule
