// RTL invariant checker

// The checker is bound into the drain sequencer and reads its sibling blocks
// by upward names. It stays out of the sign-off bench, which must not reach
// inside the design, and a netlist has no stb_drain instance to bind it to.
bind stb_drain stb_invariants #(
  .ENTRIES (ENTRIES)
) u_invariants (
  .clk        (clk),
  .reset_sync (reset_sync),
  .older      (older),
  .slot_valid (slot_valid),
  .slot_line  (slot_line),
  .slot_row   (slot_row)
);

module stb_invariants #(
  parameter int ENTRIES = 44
) (
  input logic            clk,
  input logic            reset_sync,
  input logic            older,
  input logic [1:0]      slot_valid,
  input logic [1:0]      slot_line,
  input logic [1:0][5:0] slot_row
);

  logic armed = 1'b0;
  logic young;

  // Arm at the first synchronous reset
  always @(posedge clk) begin
    if (reset_sync) armed <= 1'b1;
  end

  assign young = !older;

  // Fill the older slot first
  slot_order: assert property (@(posedge clk) disable iff (reset_sync || !armed)
    slot_valid[young] |-> slot_valid[older])
    else $error("younger staging slot %0d is valid while the older slot is empty", young);

  // Hold every sealed, unfreed entry in a valid slot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line_held
    line_staged: assert property (@(posedge clk) disable iff (reset_sync || !armed)
      (vanth_stb.u_lines.g_entry[e].valid && vanth_stb.u_lines.g_entry[e].draining) |->
        ((slot_valid[0] && slot_line[0] && slot_row[0] == 6'(e)) || (slot_valid[1] && slot_line[1] && slot_row[1] == 6'(e))))
      else $error("line entry %0d is valid and draining but no valid staging slot holds it", e);
  end

  for (genvar q = 0; q < 8; q++) begin : g_tag_held
    tag_staged: assert property (@(posedge clk) disable iff (reset_sync || !armed)
      (vanth_stb.u_tags.g_entry[q].valid && vanth_stb.u_tags.g_entry[q].draining) |->
        ((slot_valid[0] && !slot_line[0] && slot_row[0][2:0] == 3'(q)) || (slot_valid[1] && !slot_line[1] && slot_row[1][2:0] == 3'(q))))
      else $error("tag entry %0d is valid and draining but no valid staging slot holds it", q);
  end

  // Keep the line entry that an empty slot still names from draining again
  // until a seal refills the slot. This holds for line entries only: from
  // reset until the second seal the younger slot names tag entry 0, which
  // can then be draining in the older slot.
  for (genvar x = 0; x < 2; x++) begin : g_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_line
      stale_line: assert property (@(posedge clk) disable iff (reset_sync || !armed)
        (!slot_valid[x] && slot_line[x] && slot_row[x] == 6'(e)) |->
          !(vanth_stb.u_lines.g_entry[e].valid && vanth_stb.u_lines.g_entry[e].draining))
        else $error("empty staging slot %0d still names line entry %0d, which is valid and draining", x, e);
    end
  end

  // Allocate an entry only in a cycle that loads its fields
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line_alloc
    line_fresh: assert property (@(posedge clk) disable iff (reset_sync || !armed)
      vanth_stb.u_lines.g_entry[e].alloc_here |-> vanth_stb.u_lines.g_entry[e].fresh_here)
      else $error("line entry %0d allocated without loading its fields", e);
  end

  for (genvar q = 0; q < 8; q++) begin : g_tag_alloc
    tag_fresh: assert property (@(posedge clk) disable iff (reset_sync || !armed)
      vanth_stb.u_tags.g_entry[q].alloc_here |-> vanth_stb.u_tags.g_entry[q].fresh_here)
      else $error("tag entry %0d allocated without loading its fields", q);
  end

  // Command nothing from an empty store compare stage
  store_idle: assert property (@(posedge clk) disable iff (reset_sync || !armed)
    !vanth_stb.u_store.in_valid |->
      !(vanth_stb.u_store.line_fresh || vanth_stb.u_store.line_alloc || vanth_stb.u_store.line_data ||
        vanth_stb.u_store.line_tag_only || vanth_stb.u_store.tag_fresh || vanth_stb.u_store.tag_alloc ||
        vanth_stb.u_store.tag_touch || vanth_stb.u_store.write_load || vanth_stb.u_store.store_waiting))
    else $error("store compare stage is empty but still commands the entries");

  // Write a bank only from registers loaded at the edge before
  for (genvar g = 0; g < 4; g++) begin : g_bank
    bank_write: assert property (@(posedge clk) disable iff (reset_sync || !armed)
      vanth_stb.u_store.write_valid[g] |-> $past(vanth_stb.u_store.g_bank[g].bank_load))
      else $error("bank %0d writes from registers that were not loaded at the edge before", g);
  end

  // Read no bank for a load that NO_FORWARD or NO_CAP_FORWARD refused in its lookup
  refused_no_bank0: assert property (@(posedge clk) disable iff (reset_sync || !armed)
    $past(vanth_stb.u_load0.look_valid && (vanth_stb.cfg_no_forward || (vanth_stb.cfg_no_cap_forward && vanth_stb.u_load0.look_cap)) &&
          (|vanth_stb.u_load0.line_hit || vanth_stb.u_load0.holder[0] || vanth_stb.u_load0.holder[2] || vanth_stb.u_load0.holder[4]))
      |-> !vanth_stb.u_load0.bank_request)
    else $error("pipe 0 load refused by NO_FORWARD or NO_CAP_FORWARD requests bank %0d", vanth_stb.u_load0.bank_granule);

  refused_no_bank1: assert property (@(posedge clk) disable iff (reset_sync || !armed)
    $past(vanth_stb.u_load1.look_valid && (vanth_stb.cfg_no_forward || (vanth_stb.cfg_no_cap_forward && vanth_stb.u_load1.look_cap)) &&
          (|vanth_stb.u_load1.line_hit || vanth_stb.u_load1.holder[0] || vanth_stb.u_load1.holder[2] || vanth_stb.u_load1.holder[4]))
      |-> !vanth_stb.u_load1.bank_request)
    else $error("pipe 1 load refused by NO_FORWARD or NO_CAP_FORWARD requests bank %0d", vanth_stb.u_load1.bank_granule);

endmodule
