// Tag-only store queue
module stb_tag_queue (
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,

  // Store compare and update
  input  logic [37:0]          store_region,
  input  logic [5:0]           store_index,
  input  logic                 store_tag,
  input  logic                 store_fresh,
  input  logic                 store_alloc,
  input  logic                 store_touch,
  input  logic                 store_set,
  output logic                 store_hit_any,
  output logic                 tag_full,
  output logic [3:0]           tag_count,
  output logic                 tag_occupied_next,

  // Load compare
  input  logic [37:0]          load0_region,
  input  logic [37:0]          load1_region,
  output logic [7:0]           load0_hit,
  output logic [7:0]           load1_hit,

  // Drain requests from retried loads
  input  logic                 request0_valid,
  input  logic [2:0]           request0_row,
  input  logic                 request1_valid,
  input  logic [2:0]           request1_row,
  output logic                 request_any,

  // Seal and free
  input  logic                 seal,
  output logic [2:0]           seal_row,
  output logic                 seal_complete,
  input  logic                 free,
  input  logic [2:0]           free_row,

  // Entry fields
  output logic [7:0]           entry_open,
  output logic [7:0][37:0]     entry_region,
  output logic [7:0][63:0]     entry_tags,
  output logic [7:0][63:0]     entry_held
);

  logic [2:0]  tail_row;
  logic [2:0]  seal_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  count_up;
  logic [3:0]  count_down;
  logic [7:0]  store_hit;
  logic [7:0]  entry_complete;
  logic [7:0]  entry_request;
  logic [63:0] index_select;

  // Decode the granule index
  always_comb begin
    index_select = '0;
    index_select[store_index] = 1'b1;
  end

  // Entries
  for (genvar q = 0; q < 8; q++) begin : g_entry
    localparam logic [2:0] ROW = 3'(q);

    logic        valid;
    logic        draining;
    logic        request;
    logic [37:0] region;
    logic [63:0] tags;
    logic [63:0] held;
    logic        fresh_here;
    logic        alloc_here;
    logic        touch_here;
    logic        seal_here;
    logic        free_here;
    logic        request_here;
    logic        fields_load;
    logic        region_clk;
    logic        fields_clk;

    // Compare regions
    assign entry_open[q] = valid & !draining;
    assign store_hit[q] = entry_open[q] & (region == store_region);
    assign load0_hit[q] = valid & (region == load0_region);
    assign load1_hit[q] = valid & (region == load1_region);

    // Decode updates. The tail entry is prepared for every tag-only store that
    // misses the queue, and only its valid bit waits for the line-hit result.
    assign fresh_here = store_fresh & (tail_row == ROW);
    assign alloc_here = store_alloc & (tail_row == ROW);
    assign touch_here = store_touch & store_hit[q];
    assign seal_here = seal & (seal_pointer == ROW);
    assign free_here = free & (free_row == ROW);
    assign request_here = (request0_valid & (request0_row == ROW)) | (request1_valid & (request1_row == ROW));
    assign fields_load = fresh_here | touch_here;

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

    // Load region for allocation
    stb_clock_gate u_region_gate (
      .clk        (clk),
      .enable     (fresh_here),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (region_clk)
    );

    always_ff @(posedge region_clk) begin
      region <= store_region;
    end

    // Set or clear one granule tag, keeping the others unless allocated
    stb_clock_gate u_fields_gate (
      .clk        (clk),
      .enable     (fields_load),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      held <= (held & {64{!fresh_here}} & ~index_select) | (index_select & {64{store_set}});
      tags <= (tags & {64{!fresh_here}} & ~index_select) | (index_select & {64{store_set & store_tag}});
    end

    // Export fields
    assign entry_region[q] = region;
    assign entry_tags[q] = tags;
    assign entry_held[q] = held;
    assign entry_request[q] = request;
    assign entry_complete[q] = &held;
  end

  // Count entries in use. The free from the drain port's ready selects
  // between two precomputed counts, to keep the path after ready short.
  assign count_up = store_alloc ? count + 4'd1 : count;
  assign count_down = store_alloc ? count : count - 4'd1;
  assign count_next = free ? count_down : count_up;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      tail_row <= '0;
      seal_pointer <= '0;
      count <= '0;
    end else begin
      if (store_alloc) begin
        tail_row <= tail_row + 3'd1;
      end
      if (seal) begin
        seal_pointer <= seal_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  assign store_hit_any = |store_hit;
  assign tag_count = count;
  assign tag_full = count[3];
  assign tag_occupied_next = free ? (count_down != 4'd0) : (count_up != 4'd0);
  assign seal_row = seal_pointer;
  assign seal_complete = entry_complete[seal_pointer];
  assign request_any = |(entry_request & entry_open);

endmodule
