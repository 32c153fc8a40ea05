// =============================================================================
// oqm_xbar.v  marks from the core table to the four banks
// =============================================================================

module oqm_xbar #(
  parameter DONES = 44
) (
  input  wire               clk,
  input  wire               rst,

  input  wire [DONES-1:0]    done_req,
  input  wire [2*DONES-1:0]  done_bank,
  input  wire [10*DONES-1:0] done_slot,
  input  wire [12*DONES-1:0] done_desc,
  input  wire [5*DONES-1:0]  done_core,
  output wire [DONES-1:0]    done_grant,

  input  wire [31:0]   outbox_req,
  input  wire [63:0]   outbox_bank,
  input  wire [63:0]   outbox_op,
  input  wire [319:0]  outbox_slot,
  input  wire [1023:0] outbox_tag,
  input  wire [63:0]   outbox_type,
  output wire [31:0]   outbox_grant,

  input  wire [7:0]    req_done,

  input  wire [7:0]    fast_req,
  input  wire [15:0]   fast_bank,
  input  wire [79:0]   fast_slot,
  input  wire [95:0]   fast_desc,
  input  wire [39:0]   fast_core,
  output wire [7:0]    fast_grant,

  output reg  [3:0]    mark_valid,
  output reg  [7:0]    mark_op,
  output reg  [39:0]   mark_slot,
  output reg  [47:0]   mark_desc,
  output reg  [19:0]   mark_core,
  output reg  [127:0]  mark_tag,
  output reg  [31:0]   mark_set,
  output reg  [7:0]    mark_type,
  output reg  [7:0]    mark_bank,
  output reg  [3:0]    mark_xbank
);

  localparam OP_DONE    = 2'd1;
  localparam T_UNTAGGED = 2'd2;

  // DONE requesters are the 32 DONE outboxes, then the add tracker's rows
  localparam ROWS = DONES - 32;

  // Bit i is set when any bit below i is set: the requesters above the
  // lowest request, which are also those left to serve after it
  function [31:0] below;
    input [31:0] bits;
    integer k;
    begin
      below[0] = 1'b0;
      for (k = 1; k < 32; k = k + 1) begin
        below[k] = below[k-1] | bits[k-1];
      end
    end
  endfunction

  wire [4*DONES-1:0] done_by_bank;
  wire [127:0] outbox_by_bank;
  wire [31:0]  fast_by_bank;

  genvar b;
  genvar c;
  genvar n;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      // -----------------------------------------------------------------------
      // Fast DONEs of this bank, lowest port first
      // -----------------------------------------------------------------------

      wire [7:0] fast_request;
      wire [7:0] fast_pick;
      wire       fast_any;

      for (n = 0; n < 8; n = n + 1) begin : fast_match
        assign fast_request[n] = fast_req[n] & (fast_bank[2*n +: 2] == b);
      end

      assign fast_any  = |fast_request;
      assign fast_pick = fast_request & (~fast_request + 8'd1);

      assign fast_by_bank[8*b +: 8] = fast_pick;

      // -----------------------------------------------------------------------
      // Round robins of this bank, DONE marks first
      // -----------------------------------------------------------------------

      // The grant is registered and the fields are read in the next cycle. A
      // granted requester is not written again in that cycle. Each round
      // robin keeps the mask of the requesters above its last grant, and
      // finds its pick among the masked and among all requests side by side.
      // DONE outboxes and tracker rows take turns while both wait.
      //
      // A fast DONE always takes the mark register, and a granted mark that
      // it displaces waits in the skid register. No pick is made while a
      // DONE of this bank stands in the middle band register and a granted
      // or skid mark waits, so at most one of the two is ever full. The
      // condition is a registered superset of the fast requests, which keeps
      // the late fast path out of the grants.
      reg  [31:0]      outbox_mask;
      reg  [ROWS-1:0]  row_mask;
      reg  [31:0]      other_mask;
      reg              rows_next;
      reg  [DONES-1:0] granted_dones;
      reg  [31:0]      granted;
      reg              granted_done;
      reg              granted_any;
      wire [DONES-1:0] done_request;
      wire [31:0]      outbox_request;
      wire [ROWS-1:0]  row_request;
      wire [31:0]      other_request;
      wire [31:0]      outbox_masked;
      wire [ROWS-1:0]  row_masked;
      wire [31:0]      other_masked;
      wire [31:0]      outbox_below_masked;
      wire [31:0]      outbox_below_all;
      wire [31:0]      row_below_masked;
      wire [31:0]      row_below_all;
      wire [31:0]      other_below_masked;
      wire [31:0]      other_below_all;
      wire [31:0]      outbox_next_mask;
      wire [ROWS-1:0]  row_next_mask;
      wire [31:0]      other_next_mask;
      wire [31:0]      outbox_pick;
      wire [ROWS-1:0]  row_pick;
      wire [31:0]      other_pick;
      wire [DONES-1:0] done_pick;
      wire             outbox_any;
      wire             row_any;
      wire             rows_turn;
      wire             take_rows;
      wire             take_outbox;
      wire             take_done;
      wire             take_other;
      wire             done_any;
      wire             other_any;
      reg              skid_valid;
      wire [7:0]       done_heard;
      wire             hold;

      for (c = 0; c < DONES; c = c + 1) begin : done_match
        assign done_request[c] = done_req[c] & (done_bank[2*c +: 2] == b);
      end

      for (c = 0; c < 32; c = c + 1) begin : other_match
        assign other_request[c] = outbox_req[c] & (outbox_bank[2*c +: 2] == b);
      end

      assign outbox_request = done_request[31:0];
      assign row_request    = done_request[DONES-1:32];

      // DONE outboxes
      assign outbox_masked       = outbox_request & outbox_mask;
      assign outbox_below_masked = below(outbox_masked);
      assign outbox_below_all    = below(outbox_request);
      assign outbox_pick         = (|outbox_masked) ? (outbox_masked & ~outbox_below_masked) : (outbox_request & ~outbox_below_all);
      assign outbox_next_mask    = (|outbox_masked) ? outbox_below_masked : outbox_below_all;

      // Tracker rows
      assign row_masked       = row_request & row_mask;
      assign row_below_masked = below({{(32-ROWS){1'b0}}, row_masked});
      assign row_below_all    = below({{(32-ROWS){1'b0}}, row_request});
      assign row_pick         = (|row_masked) ? (row_masked & ~row_below_masked[ROWS-1:0]) : (row_request & ~row_below_all[ROWS-1:0]);
      assign row_next_mask    = (|row_masked) ? row_below_masked[ROWS-1:0] : row_below_all[ROWS-1:0];

      // SWITCH and RETYPE outboxes
      assign other_masked       = other_request & other_mask;
      assign other_below_masked = below(other_masked);
      assign other_below_all    = below(other_request);
      assign other_pick         = (|other_masked) ? (other_masked & ~other_below_masked) : (other_request & ~other_below_all);
      assign other_next_mask    = (|other_masked) ? other_below_masked : other_below_all;

      // Picks held back for the fast path
      for (n = 0; n < 8; n = n + 1) begin : done_match_port
        assign done_heard[n] = req_done[n] & (fast_bank[2*n +: 2] == b);
      end

      assign hold = (|done_heard) & (granted_any | skid_valid);

      assign outbox_any  = |outbox_request;
      assign row_any     = |row_request;
      assign rows_turn   = row_any & (~outbox_any | rows_next);
      assign take_rows   = rows_turn & ~hold;
      assign take_outbox = outbox_any & ~rows_turn & ~hold;
      assign done_any    = outbox_any | row_any;
      assign take_done   = done_any & ~hold;
      assign other_any   = |other_request;
      assign take_other  = other_any & ~done_any & ~hold;
      assign done_pick   = {take_rows ? row_pick : {ROWS{1'b0}}, take_outbox ? outbox_pick : 32'd0};

      always @(posedge clk) begin
        if (rst) begin
          outbox_mask   <= 32'd0;
          row_mask      <= {ROWS{1'b0}};
          other_mask    <= 32'd0;
          rows_next     <= 1'b0;
          granted_dones <= {DONES{1'b0}};
          granted       <= 32'd0;
          granted_done  <= 1'b0;
          granted_any   <= 1'b0;
        end else begin
          granted_dones <= done_pick;
          granted       <= take_other ? other_pick : 32'd0;
          granted_done  <= take_done;
          granted_any   <= take_done | take_other;
          if (take_done) begin
            rows_next <= take_outbox;
          end
          if (take_outbox) begin
            outbox_mask <= outbox_next_mask;
          end
          if (take_rows) begin
            row_mask <= row_next_mask;
          end
          if (take_other) begin
            other_mask <= other_next_mask;
          end
        end
      end

      assign done_by_bank[DONES*b +: DONES] = done_pick;
      assign outbox_by_bank[32*b +: 32]     = take_other ? other_pick : 32'd0;

      // -----------------------------------------------------------------------
      // Field selection
      // -----------------------------------------------------------------------

      reg [4:0]  granted_index;
      reg [1:0]  granted_op;
      reg [9:0]  granted_slot;
      reg [31:0] granted_tag;
      reg [1:0]  granted_type;
      reg [4:0]  granted_done_core;
      reg [9:0]  granted_done_slot;
      reg [11:0] granted_desc;
      reg [9:0]  fast_slot_pick;
      reg [11:0] fast_desc_pick;
      reg [4:0]  fast_core_pick;

      always @* begin : select_outbox
        integer i;
        granted_index = 5'd0;
        granted_op    = 2'd0;
        granted_slot  = 10'd0;
        granted_tag   = 32'd0;
        granted_type  = 2'd0;
        for (i = 0; i < 32; i = i + 1) begin
          granted_index = granted_index | ({5{granted[i]}} & i[4:0]);
          granted_op    = granted_op | ({2{granted[i]}} & outbox_op[2*i +: 2]);
          granted_slot  = granted_slot | ({10{granted[i]}} & outbox_slot[10*i +: 10]);
          granted_tag   = granted_tag | ({32{granted[i]}} & outbox_tag[32*i +: 32]);
          granted_type  = granted_type | ({2{granted[i]}} & outbox_type[2*i +: 2]);
        end
      end

      always @* begin : select_done
        integer i;
        granted_done_core = 5'd0;
        granted_done_slot = 10'd0;
        granted_desc      = 12'd0;
        for (i = 0; i < DONES; i = i + 1) begin
          granted_done_core = granted_done_core | ({5{granted_dones[i]}} & done_core[5*i +: 5]);
          granted_done_slot = granted_done_slot | ({10{granted_dones[i]}} & done_slot[10*i +: 10]);
          granted_desc      = granted_desc | ({12{granted_dones[i]}} & done_desc[12*i +: 12]);
        end
      end

      always @* begin : select_fast
        integer i;
        fast_slot_pick = 10'd0;
        fast_desc_pick = 12'd0;
        fast_core_pick = 5'd0;
        for (i = 0; i < 8; i = i + 1) begin
          fast_slot_pick = fast_slot_pick | ({10{fast_pick[i]}} & fast_slot[10*i +: 10]);
          fast_desc_pick = fast_desc_pick | ({12{fast_pick[i]}} & fast_desc[12*i +: 12]);
          fast_core_pick = fast_core_pick | ({5{fast_pick[i]}} & fast_core[5*i +: 5]);
        end
      end

      // Target of a SWITCH
      wire [1:0] hash_bank;
      wire [7:0] hash_set;
      wire [1:0] target;

      oqm_tag_hash u_hash (
        .tag  (granted_tag),
        .bank (hash_bank),
        .set  (hash_set)
      );

      assign target = (granted_type == T_UNTAGGED) ? b : hash_bank;

      // -----------------------------------------------------------------------
      // Skid register
      // -----------------------------------------------------------------------

      // The skid's fields follow the granted mark while it is empty, so they
      // keep a displaced mark without a load enable from the fast path. The
      // mark is never read again from its requester, which may be written as
      // soon as its grant is seen.
      reg [1:0]  skid_op;
      reg [9:0]  skid_slot;
      reg [11:0] skid_desc;
      reg [4:0]  skid_core;
      reg [31:0] skid_tag;
      reg [1:0]  skid_type;
      reg [7:0]  skid_set;
      reg [1:0]  skid_bank;
      reg        skid_xbank;

      always @(posedge clk) begin
        if (rst) begin
          skid_valid <= 1'b0;
        end else begin
          skid_valid <= fast_any & (granted_any | skid_valid);
        end
      end

      always @(posedge clk) begin
        if (!skid_valid) begin
          skid_op    <= granted_done ? OP_DONE : granted_op;
          skid_slot  <= granted_done ? granted_done_slot : granted_slot;
          skid_desc  <= granted_desc;
          skid_core  <= granted_done ? granted_done_core : granted_index;
          skid_tag   <= granted_tag;
          skid_type  <= granted_type;
          skid_set   <= hash_set;
          skid_bank  <= target;
          skid_xbank <= (target != b);
        end
      end

      // -----------------------------------------------------------------------
      // Register toward the bank
      // -----------------------------------------------------------------------

      always @(posedge clk) begin
        if (rst) begin
          mark_valid[b] <= 1'b0;
        end else begin
          mark_valid[b] <= fast_any | skid_valid | granted_any;
        end
      end

      always @(posedge clk) begin
        if (fast_any) begin
          mark_op[2*b +: 2]     <= OP_DONE;
          mark_slot[10*b +: 10] <= fast_slot_pick;
          mark_desc[12*b +: 12] <= fast_desc_pick;
          mark_core[5*b +: 5]   <= fast_core_pick;
        end else if (skid_valid) begin
          mark_op[2*b +: 2]     <= skid_op;
          mark_slot[10*b +: 10] <= skid_slot;
          mark_desc[12*b +: 12] <= skid_desc;
          mark_core[5*b +: 5]   <= skid_core;
        end else if (granted_done) begin
          mark_op[2*b +: 2]     <= OP_DONE;
          mark_slot[10*b +: 10] <= granted_done_slot;
          mark_desc[12*b +: 12] <= granted_desc;
          mark_core[5*b +: 5]   <= granted_done_core;
        end else begin
          mark_op[2*b +: 2]     <= granted_op;
          mark_slot[10*b +: 10] <= granted_slot;
          mark_desc[12*b +: 12] <= granted_desc;
          mark_core[5*b +: 5]   <= granted_index;
        end
        if (skid_valid) begin
          mark_tag[32*b +: 32] <= skid_tag;
          mark_type[2*b +: 2]  <= skid_type;
          mark_set[8*b +: 8]   <= skid_set;
          mark_bank[2*b +: 2]  <= skid_bank;
          mark_xbank[b]        <= skid_xbank;
        end else begin
          mark_tag[32*b +: 32] <= granted_tag;
          mark_type[2*b +: 2]  <= granted_type;
          mark_set[8*b +: 8]   <= hash_set;
          mark_bank[2*b +: 2]  <= target;
          mark_xbank[b]        <= (target != b);
        end
      end
    end
  endgenerate

  assign done_grant   = done_by_bank[0 +: DONES] | done_by_bank[DONES +: DONES] | done_by_bank[2*DONES +: DONES] | done_by_bank[3*DONES +: DONES];
  assign outbox_grant = outbox_by_bank[31:0] | outbox_by_bank[63:32] | outbox_by_bank[95:64] | outbox_by_bank[127:96];
  assign fast_grant   = fast_by_bank[7:0] | fast_by_bank[15:8] | fast_by_bank[23:16] | fast_by_bank[31:24];

endmodule
