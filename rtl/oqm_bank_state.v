// =============================================================================
// oqm_bank_state.v  per-slot state flops of one bank
// =============================================================================

module oqm_bank_state #(
  parameter ENTRIES = 1024
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               test_en,

  input  wire               commit_valid,
  input  wire [9:0]         commit_slot,
  input  wire               commit_alloc,
  input  wire               commit_head,
  input  wire               commit_untagged,
  input  wire               commit_atomic,
  input  wire [4:0]         commit_core,

  input  wire               link_valid,
  input  wire [9:0]         link_slot,

  input  wire               mark_done,
  input  wire               mark_switch,
  input  wire               mark_retype,
  input  wire [31:0]        mark_high_lines,
  input  wire [31:0]        mark_low_lines,
  input  wire               mark_xbank,

  input  wire               depart_valid,
  input  wire               depart_free,
  input  wire               notify_valid,
  input  wire [9:0]         engine_slot,
  input  wire               head_valid,
  input  wire [9:0]         head_slot,

  input  wire [9:0]         read_slot,
  output wire               read_next_valid,
  output wire               read_untagged,
  output wire [4:0]         read_core,
  output wire               mark_head,

  input  wire [31:0]        select_high,
  input  wire [31:0]        select_low,
  output wire               select_done,
  output wire               select_switch,
  output wire               select_xbank,

  input  wire               credit_ok,
  input  wire               relink_ok,
  output wire [ENTRIES-1:0] free_slots,
  output wire [ENTRIES-1:0] work,
  output wire [ENTRIES-1:0] remote,
  output wire [ENTRIES-1:0] done_bits,
  output wire [ENTRIES-1:0] switch_bits
);

  localparam GROUPS = (ENTRIES + 31) / 32;

  // ---------------------------------------------------------------------------
  // Write decoders, predecoded into group and slot-in-group lines
  // ---------------------------------------------------------------------------

  wire        mark_any;
  wire [31:0] commit_high;
  wire [31:0] commit_low;
  wire [31:0] link_high;
  wire [31:0] link_low;
  wire [31:0] mark_high;
  wire [31:0] mark_low;
  wire        engine_any;
  wire [31:0] engine_high;
  wire [31:0] engine_low;
  wire [31:0] head_high;
  wire [31:0] head_low;

  assign mark_any    = mark_done | mark_switch | mark_retype;

  // Each valid is applied after the shift, so an unknown slot number with its
  // valid low leaves the lines low in a four-state simulation
  assign commit_high = {32{commit_valid}} & (32'd1 << commit_slot[9:5]);
  assign commit_low  = 32'd1 << commit_slot[4:0];
  assign link_high   = {32{link_valid}} & (32'd1 << link_slot[9:5]);
  assign link_low    = 32'd1 << link_slot[4:0];
  assign mark_high   = {32{mark_any}} & mark_high_lines;
  assign mark_low    = mark_low_lines;
  assign engine_any  = depart_valid | notify_valid;

  assign engine_high = {32{engine_any}} & (32'd1 << engine_slot[9:5]);
  assign engine_low  = 32'd1 << engine_slot[4:0];
  assign head_high   = {32{head_valid}} & (32'd1 << head_slot[9:5]);
  assign head_low    = 32'd1 << head_slot[4:0];

  // ---------------------------------------------------------------------------
  // Clock gates, one per group of 32 slots
  // ---------------------------------------------------------------------------

  wire [31:0]      group_write;
  wire [GROUPS-1:0] group_clock;

  assign group_write = commit_high | link_high | mark_high | engine_high | head_high;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      oqm_clock_gate u_gate (
        .clk     (clk),
        .en      (group_write[g]),
        .test_en (test_en),
        .rst     (rst),
        .gclk    (group_clock[g])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slot flops
  // ---------------------------------------------------------------------------

  wire [1023:0]   valid_all;
  wire [1023:0]   head_all;
  wire [1023:0]   done_all;
  wire [1023:0]   switch_all;
  wire [1023:0]   xbank_all;
  wire [1023:0]   wait_all;
  wire [1023:0]   next_valid_all;
  wire [1023:0]   untagged_all;
  wire [5*1024-1:0] core_all;

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : slot
      wire      slot_clock;
      wire      commit_here;
      wire      link_here;
      wire      mark_here;
      wire      engine_here;
      wire      depart_here;
      wire      head_here;
      wire      notify_here;
      wire      leave_here;
      reg       valid;
      reg       head;
      reg       done;
      reg       switch_pending;
      reg       xbank;
      reg       wait_head;
      reg       next_valid;
      reg       untagged;
      reg [4:0] core;

      assign slot_clock  = group_clock[i / 32];
      assign commit_here = commit_high[i / 32] & commit_low[i % 32];
      assign link_here   = link_high[i / 32] & link_low[i % 32];
      assign mark_here   = mark_high[i / 32] & mark_low[i % 32];
      assign engine_here = engine_high[i / 32] & engine_low[i % 32];
      assign depart_here = engine_here & depart_valid;
      assign notify_here = engine_here & notify_valid;
      assign head_here   = head_high[i / 32] & head_low[i % 32];
      assign leave_here  = depart_here | commit_here;

      // A departure and every commit rewrite the list flops, so a relinked
      // slot starts its new flow with nothing left from the old one. A link
      // that lands after the departure (forwarded to the engine) may leave
      // next_valid set until the slot's next commit, which nothing reads.
      always @(posedge slot_clock) begin
        if (rst) begin
          valid          <= 1'b0;
          head           <= 1'b0;
          done           <= 1'b0;
          switch_pending <= 1'b0;
          xbank          <= 1'b0;
          wait_head      <= 1'b0;
          next_valid     <= 1'b0;
        end else begin
          valid          <= (commit_here & commit_alloc) | (valid & ~(depart_here & depart_free));
          head           <= (commit_here & commit_head) | head_here | (head & ~leave_here);
          done           <= (mark_here & mark_done) | (done & ~leave_here);
          switch_pending <= (mark_here & mark_switch) | (switch_pending & ~leave_here);
          xbank          <= (mark_here & mark_switch) ? mark_xbank : (xbank & ~leave_here);
          wait_head      <= (commit_here & commit_atomic) | (mark_here & mark_retype) | (wait_head & ~notify_here & ~commit_here);
          next_valid     <= link_here | (next_valid & ~leave_here);
        end
      end

      always @(posedge slot_clock) begin
        if (commit_here) begin
          untagged <= commit_untagged;
          core     <= commit_core;
        end
      end

      assign valid_all[i]      = valid;
      assign head_all[i]       = head;
      assign done_all[i]       = done;
      assign switch_all[i]     = switch_pending;
      assign xbank_all[i]      = xbank;
      assign wait_all[i]       = wait_head;
      assign next_valid_all[i] = next_valid;
      assign untagged_all[i]   = untagged;
      assign core_all[5*i +: 5] = core;
    end

    if (ENTRIES < 1024) begin : unused_slots
      assign valid_all[1023:ENTRIES]      = {(1024-ENTRIES){1'b1}};
      assign head_all[1023:ENTRIES]       = {(1024-ENTRIES){1'b0}};
      assign done_all[1023:ENTRIES]       = {(1024-ENTRIES){1'b0}};
      assign switch_all[1023:ENTRIES]     = {(1024-ENTRIES){1'b0}};
      assign xbank_all[1023:ENTRIES]      = {(1024-ENTRIES){1'b0}};
      assign wait_all[1023:ENTRIES]       = {(1024-ENTRIES){1'b0}};
      assign next_valid_all[1023:ENTRIES] = {(1024-ENTRIES){1'b0}};
      assign untagged_all[1023:ENTRIES]   = {(1024-ENTRIES){1'b0}};
      assign core_all[5*1024-1:5*ENTRIES] = {(5*(1024-ENTRIES)){1'b0}};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Work vectors for the engine and the allocator
  // ---------------------------------------------------------------------------

  // A head is work when it is done, has a switch within the bank that can go
  // now, or owes its core a head event. Heads that leave for another bank
  // have a search of their own. Resource flags keep blocked heads out.
  wire [ENTRIES-1:0] head_bits;

  assign head_bits   = head_all[ENTRIES-1:0];
  assign done_bits   = done_all[ENTRIES-1:0];
  assign switch_bits = switch_all[ENTRIES-1:0];

  assign free_slots = ~valid_all[ENTRIES-1:0];
  assign work       = head_bits & ((done_bits & {ENTRIES{credit_ok}}) | (switch_bits & ~xbank_all[ENTRIES-1:0] & {ENTRIES{relink_ok}}) | wait_all[ENTRIES-1:0]);
  assign remote     = head_bits & switch_bits & xbank_all[ENTRIES-1:0];

  // ---------------------------------------------------------------------------
  // Read ports by slot number
  // ---------------------------------------------------------------------------

  assign read_next_valid = next_valid_all[read_slot];
  assign read_untagged   = untagged_all[read_slot];
  assign read_core       = core_all[5*read_slot +: 5];

  // ---------------------------------------------------------------------------
  // Successor select on predecoded lines
  // ---------------------------------------------------------------------------

  wire [31:0] group_done;
  wire [31:0] group_switch;
  wire [31:0] group_xbank;
  wire [31:0] group_head;

  generate
    for (g = 0; g < 32; g = g + 1) begin : select
      assign group_done[g]   = |(select_low & done_all[32*g +: 32]);
      assign group_switch[g] = |(select_low & switch_all[32*g +: 32]);
      assign group_xbank[g]  = |(select_low & xbank_all[32*g +: 32]);
      assign group_head[g]   = |(mark_low_lines & head_all[32*g +: 32]);
    end
  endgenerate

  assign select_done   = |(select_high & group_done);
  assign select_switch = |(select_high & group_switch);
  assign select_xbank  = |(select_high & group_xbank);

  // Head flop of the slot that a mark names, free of the op decode
  assign mark_head = |(mark_high_lines & group_head);

endmodule
