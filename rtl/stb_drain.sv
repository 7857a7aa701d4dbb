// Drain sequencer, staging and ports
module stb_drain #(
  parameter  int ENTRIES = 44,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1),
  localparam int ORDER_PLACES = ENTRIES + 8,
  localparam int ORDER_BITS = $clog2(ORDER_PLACES)
) (
  input  logic                      clk,
  input  logic                      reset_sync,
  input  logic                      reset_now,
  input  logic                      scan_en,

  // Drain triggers
  input  logic                      st_flush,
  input  logic                      cfg_flush,
  input  logic [6:0]                cfg_watermark,
  input  logic [15:0]               cfg_timeout,
  input  logic                      store_taken,
  input  logic                      store_waiting,
  input  logic [COUNT_BITS-1:0]     line_count,
  input  logic                      tag_full,
  input  logic                      line_request_any,
  input  logic                      tag_request_any,
  input  logic                      line_seal_complete,
  input  logic                      tag_seal_complete,

  // Allocation order
  input  logic                      line_alloc,
  input  logic                      tag_alloc,

  // Seal and free
  output logic                      line_seal,
  output logic                      tag_seal,
  input  logic [5:0]                line_seal_row,
  input  logic [2:0]                tag_seal_row,
  output logic                      line_free,
  output logic                      tag_free,
  output logic [5:0]                free_row,

  // Entry fields
  input  logic [ENTRIES-1:0][41:0]  line_address,
  input  logic [ENTRIES-1:0][63:0]  line_mask,
  input  logic [ENTRIES-1:0][3:0]   line_granules,
  input  logic [ENTRIES-1:0][3:0]   line_tags,
  input  logic [ENTRIES-1:0][3:0]   line_held,
  input  logic [7:0][37:0]          tag_region,
  input  logic [7:0][63:0]          tag_tags,
  input  logic [7:0][63:0]          tag_held,

  // Bank write in flight
  input  logic [3:0]                write_valid,
  input  logic [3:0][5:0]           write_row,

  // Bank reads
  output logic [3:0]                head_need,
  output logic [5:0]                head_row,
  output logic [3:0]                young_need,
  output logic [5:0]                young_row,
  input  logic [3:0]                head_grant,
  input  logic [3:0]                young_grant,
  input  logic [3:0][127:0]         bank_data,

  // Younger staging slot, for load ordering
  output logic [ENTRIES-1:0]        young_line,
  output logic [7:0]                young_tag,

  // Line drain port
  output logic                      dr_valid,
  input  logic                      dr_ready,
  output logic [47:6]               dr_addr,
  output logic [511:0]              dr_data,
  output logic [63:0]               dr_be,

  // Tag drain port
  output logic                      tg_valid,
  input  logic                      tg_ready,
  output logic [47:10]              tg_addr,
  output logic [63:0]               tg_tags,
  output logic [63:0]               tg_mask
);

  localparam logic [ORDER_BITS-1:0] LAST_PLACE = ORDER_BITS'(ORDER_PLACES - 1);
  localparam logic [1:0] STAGE_FIRST = 2'd0;
  localparam logic [1:0] STAGE_DATA = 2'd1;
  localparam logic [1:0] STAGE_SET = 2'd2;

  // Triggers
  logic                    flush_seen;
  logic [15:0]             idle_cycles;
  logic [15:0]             hold_cycles;
  logic                    timeout_hit;
  logic                    watermark_hit;
  logic                    oldest_complete;
  logic                    trigger;

  // Order queue
  logic [ORDER_PLACES-1:0] order_line;
  logic [ORDER_BITS-1:0]   order_head;
  logic [ORDER_BITS-1:0]   order_tail;
  logic                    order_head_lap;
  logic                    order_tail_lap;
  logic                    order_push;
  logic                    order_empty;
  logic                    oldest_line;
  logic                    order_clk;

  // Seal
  logic                    seal;
  logic                    seal_slot;
  logic [5:0]              seal_row;

  // Slots
  logic [1:0]              slot_valid;
  logic [1:0]              slot_line;
  logic [1:0][5:0]         slot_row;
  logic [1:0][3:0]         slot_done;
  logic [1:0][3:0]         slot_need;
  logic [1:0]              slot_ready;
  logic [1:0][3:0][127:0]  slot_data;

  // Issue and retire
  logic                    older;
  logic                    young;
  logic                    issue_slot;
  logic [1:0]              issue_stage;
  logic                    last_on_line_port;
  logic                    retire_pending;
  logic                    retire_now;
  logic                    previous_done;
  logic                    issue_valid;
  logic                    issue_line;
  logic [5:0]              issue_row;
  logic                    first_load;
  logic                    data_load;
  logic                    set_load;
  logic                    last_load;
  logic                    tg_load;
  logic                    tg_accept;
  logic                    dr_accept;
  logic                    tg_valid_q;
  logic                    dr_valid_q;

  // Beat building
  logic [41:0]             select_address;
  logic [63:0]             select_mask;
  logic [3:0]              select_tags;
  logic [3:0]              select_held;
  logic [37:0]             select_region;
  logic [63:0]             select_tag_tags;
  logic [63:0]             select_tag_held;
  logic [63:0]             clear_mask;
  logic [63:0]             set_mask;
  logic                    has_set;
  logic [37:0]             tg_next_addr;
  logic [63:0]             tg_next_mask;
  logic [63:0]             tg_next_tags;
  logic [511:0]            dr_next_data;

  // Port flops
  logic [37:0]             tg_addr_q;
  logic [63:0]             tg_tags_q;
  logic [63:0]             tg_mask_q;
  logic [41:0]             dr_addr_q;
  logic [511:0]            dr_data_q;
  logic [63:0]             dr_be_q;
  logic                    tg_clk;
  logic                    dr_clk;

  // Count cycles without a store and cycles without a seal, and sample the
  // flush pin. The second count keeps a line with one store from waiting
  // forever behind a stream of stores to other lines.
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      flush_seen <= 1'b0;
      idle_cycles <= '0;
      hold_cycles <= '0;
    end else begin
      flush_seen <= st_flush;
      idle_cycles <= store_taken ? 16'd0 : (idle_cycles + {15'd0, !(&idle_cycles)});
      hold_cycles <= (seal | order_empty) ? 16'd0 : (hold_cycles + {15'd0, !(&hold_cycles)});
    end
  end

  assign timeout_hit = (cfg_timeout != 16'd0) & ((idle_cycles >= cfg_timeout) | (hold_cycles >= cfg_timeout));
  assign watermark_hit = 7'(line_count) >= cfg_watermark;

  // Record the kind of each allocation
  assign order_push = line_alloc | tag_alloc;
  assign order_empty = (order_head == order_tail) & (order_head_lap == order_tail_lap);

  // Read the kind of the oldest allocation
  always_comb begin
    oldest_line = 1'b0;
    for (int k = 0; k < ORDER_PLACES; k++) begin
      oldest_line = oldest_line | (order_line[k] & (order_head == ORDER_BITS'(k)));
    end
  end

  stb_clock_gate u_order_gate (
    .clk        (clk),
    .enable     (order_push),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int k = 0; k < ORDER_PLACES; k++) begin
      order_line[k] <= (order_tail == ORDER_BITS'(k)) ? line_alloc : order_line[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      order_head <= '0;
      order_tail <= '0;
      order_head_lap <= 1'b0;
      order_tail_lap <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= (order_tail == LAST_PLACE) ? '0 : order_tail + 1'b1;
        order_tail_lap <= order_tail_lap ^ (order_tail == LAST_PLACE);
      end
      if (seal) begin
        order_head <= (order_head == LAST_PLACE) ? '0 : order_head + 1'b1;
        order_head_lap <= order_head_lap ^ (order_head == LAST_PLACE);
      end
    end
  end

  // Seal the oldest open entry into a free slot
  assign oldest_complete = oldest_line ? line_seal_complete : tag_seal_complete;
  assign trigger = oldest_complete | watermark_hit | tag_full | timeout_hit | flush_seen | cfg_flush | store_waiting | line_request_any | tag_request_any;
  assign seal = !order_empty & !(slot_valid[0] & slot_valid[1]) & trigger;
  assign line_seal = seal & oldest_line;
  assign tag_seal = seal & !oldest_line;
  assign seal_slot = slot_valid[older] ? !older : older;
  assign seal_row = oldest_line ? line_seal_row : {3'b000, tag_seal_row};

  // Retire the older slot when its last beat is accepted
  assign tg_accept = tg_valid & tg_ready;
  assign dr_accept = dr_valid & dr_ready;
  assign retire_pending = issue_slot != older;
  assign retire_now = retire_pending & (last_on_line_port ? dr_accept : tg_accept);
  assign previous_done = !retire_pending | retire_now;
  assign young = !older;

  // Staging slots
  for (genvar x = 0; x < 2; x++) begin : g_slot
    logic        valid;
    logic        line;
    logic [5:0]  row;
    logic [3:0]  done;
    logic [3:0]  arriving;
    logic [3:0]  granules;
    logic [3:0]  pending;
    logic [3:0]  read_for;
    logic        seal_here;
    logic        retire_here;
    logic        entry_clk;

    assign seal_here = seal & (seal_slot == 1'(x));
    assign retire_here = retire_now & (older == 1'(x));
    assign read_for = (older == 1'(x)) ? head_grant : young_grant;

    // Read granules that hold bytes and have no write in flight
    always_comb begin
      granules = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        granules = granules | (line_granules[e] & {4{row == 6'(e)}});
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_granule
      logic         data_clk;
      logic [127:0] data;

      assign pending[g] = write_valid[g] & (write_row[g] == row);
      assign slot_need[x][g] = valid & line & granules[g] & !done[g] & !arriving[g] & !pending[g];

      stb_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (arriving[g]),
        .force_open (reset_sync),
        .scan_en    (scan_en),
        .gated_clk  (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data <= bank_data[g];
      end

      assign slot_data[x][g] = data;
    end

    assign slot_ready[x] = &(~granules | done | arriving);

    // Track the slot
    always_ff @(posedge clk) begin
      if (reset_sync) begin
        valid <= 1'b0;
        done <= '0;
        arriving <= '0;
      end else begin
        valid <= seal_here | (valid & !retire_here);
        done <= seal_here ? 4'd0 : (done | arriving);
        arriving <= read_for;
      end
    end

    // Take the sealed entry
    stb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (seal_here),
      .force_open (reset_sync),
      .scan_en    (scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= oldest_line;
      row <= seal_row;
    end

    assign slot_valid[x] = valid;
    assign slot_line[x] = line;
    assign slot_row[x] = row;
    assign slot_done[x] = done;
  end

  // Ask for banks, older slot first
  assign head_need = slot_need[older];
  assign head_row = slot_row[older];
  assign young_need = slot_need[young];
  assign young_row = slot_row[young];

  // Mark the younger slot for load ordering
  for (genvar e = 0; e < ENTRIES; e++) begin : g_young_line
    assign young_line[e] = slot_valid[young] & slot_line[young] & (slot_row[young] == 6'(e));
  end

  for (genvar q = 0; q < 8; q++) begin : g_young_tag
    assign young_tag[q] = slot_valid[young] & !slot_line[young] & (slot_row[young][2:0] == 3'(q));
  end

  // Select the issuing entry
  assign issue_valid = slot_valid[issue_slot];
  assign issue_line = slot_line[issue_slot];
  assign issue_row = slot_row[issue_slot];

  // Read the fields of its line entry
  always_comb begin
    select_address = '0;
    select_mask = '0;
    select_tags = '0;
    select_held = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_address = select_address | (line_address[e] & {42{issue_row == 6'(e)}});
      select_mask = select_mask | (line_mask[e] & {64{issue_row == 6'(e)}});
      select_tags = select_tags | (line_tags[e] & {4{issue_row == 6'(e)}});
      select_held = select_held | (line_held[e] & {4{issue_row == 6'(e)}});
    end
  end

  assign select_region = tag_region[issue_row[2:0]];
  assign select_tag_tags = tag_tags[issue_row[2:0]];
  assign select_tag_held = tag_held[issue_row[2:0]];

  // Place the line's four granules within its region
  for (genvar k = 0; k < 16; k++) begin : g_place
    assign clear_mask[4*k +: 4] = select_held & {4{select_address[3:0] == 4'(k)}};
    assign set_mask[4*k +: 4] = select_tags & {4{select_address[3:0] == 4'(k)}};
  end

  assign has_set = |select_tags;

  // Build the next tag beat
  assign tg_next_addr = issue_line ? select_address[41:4] : select_region;
  assign tg_next_mask = issue_line ? ((issue_stage == STAGE_SET) ? set_mask : clear_mask) : select_tag_held;
  assign tg_next_tags = issue_line ? ((issue_stage == STAGE_SET) ? set_mask : 64'd0) : select_tag_tags;

  // Build the data beat, taking granules that arrive in this cycle directly
  for (genvar g = 0; g < 4; g++) begin : g_beat
    logic [127:0] granule_data;

    assign granule_data = slot_done[issue_slot][g] ? slot_data[issue_slot][g] : bank_data[g];

    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign dr_next_data[128*g + 8*b +: 8] = granule_data[8*b +: 8] & {8{select_mask[16*g + b]}};
    end
  end

  // Step through clear, data and set beats
  assign first_load = issue_valid & (issue_stage == STAGE_FIRST) & previous_done;
  assign data_load = (issue_stage == STAGE_DATA) & slot_ready[issue_slot] & (!tg_valid_q | tg_accept);
  assign set_load = (issue_stage == STAGE_SET) & (!dr_valid_q | dr_accept);
  assign last_load = (first_load & !issue_line) | (data_load & !has_set) | set_load;
  assign tg_load = first_load | set_load;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      older <= 1'b0;
      issue_slot <= 1'b0;
      issue_stage <= STAGE_FIRST;
      last_on_line_port <= 1'b0;
      tg_valid_q <= 1'b0;
      dr_valid_q <= 1'b0;
    end else begin
      older <= older ^ retire_now;
      issue_slot <= issue_slot ^ last_load;
      issue_stage <= last_load ? STAGE_FIRST : (first_load ? STAGE_DATA : (data_load ? STAGE_SET : issue_stage));
      last_on_line_port <= last_load ? data_load : last_on_line_port;
      tg_valid_q <= tg_load | (tg_valid_q & !tg_accept);
      dr_valid_q <= data_load | (dr_valid_q & !dr_accept);
    end
  end

  // Free the retired entry
  assign line_free = retire_now & slot_line[older];
  assign tag_free = retire_now & !slot_line[older];
  assign free_row = slot_row[older];

  // Load the tag port
  stb_clock_gate u_tg_gate (
    .clk        (clk),
    .enable     (tg_load),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (tg_clk)
  );

  always_ff @(posedge tg_clk) begin
    tg_addr_q <= tg_next_addr;
    tg_mask_q <= tg_next_mask;
    tg_tags_q <= tg_next_tags;
  end

  // Load the line port
  stb_clock_gate u_dr_gate (
    .clk        (clk),
    .enable     (data_load),
    .force_open (reset_sync),
    .scan_en    (scan_en),
    .gated_clk  (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    dr_addr_q <= select_address;
    dr_be_q <= select_mask;
    dr_data_q <= dr_next_data;
  end

  // Drive the ports, zero while not valid
  assign tg_valid = tg_valid_q & !reset_now;
  assign tg_addr = tg_addr_q & {38{tg_valid}};
  assign tg_mask = tg_mask_q & {64{tg_valid}};
  assign tg_tags = tg_tags_q & {64{tg_valid}};
  assign dr_valid = dr_valid_q & !reset_now;
  assign dr_addr = dr_addr_q & {42{dr_valid}};
  assign dr_be = dr_be_q & {64{dr_valid}};
  assign dr_data = dr_data_q & {512{dr_valid}};

endmodule
