// =============================================================================
// oqm_core_table.v  per-core entry state, marks and responses
// =============================================================================

module oqm_core_table #(
  parameter ROWS = 12
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          rst_early,

  input  wire [7:0]    req_valid,
  input  wire [15:0]   req_op,
  input  wire [15:0]   req_core,
  input  wire [15:0]   req_type,
  input  wire [255:0]  req_tag,

  input  wire          open_valid,
  input  wire [31:0]   open_select,
  input  wire [1:0]    open_bank,
  input  wire [31:0]   open_tag,
  input  wire [1:0]    open_type,
  input  wire          open_blocked,
  input  wire [3:0]    open_row,
  input  wire          open_early,
  input  wire [31:0]   port_core,
  output wire          open_accept,
  output wire [31:0]   core_free,
  output wire [31:0]   core_free_early,

  input  wire [3:0]    event_valid,
  input  wire [19:0]   event_core,
  input  wire [39:0]   event_slot,
  input  wire [47:0]   event_desc,
  input  wire [3:0]    event_move,
  input  wire [3:0]    head_valid,
  input  wire [19:0]   head_core,

  output wire [ROWS-1:0] row_done,
  output wire [31:0]   outbox_busy,

  output wire [31:0]   done_req,
  output wire [63:0]   done_bank,
  output wire [319:0]  done_slot,
  output wire [383:0]  done_desc,
  input  wire [31:0]   done_grant,

  output wire [31:0]   outbox_req,
  output wire [63:0]   outbox_bank,
  output wire [63:0]   outbox_op,
  output wire [319:0]  outbox_slot,
  output wire [1023:0] outbox_tag,
  output wire [63:0]   outbox_type,
  input  wire [31:0]   outbox_grant,

  output wire [7:0]    fast_req,
  output wire [15:0]   fast_bank,
  output wire [79:0]   fast_slot,
  output wire [95:0]   fast_desc,
  output wire [39:0]   fast_core,
  input  wire [7:0]    fast_grant,

  output reg  [7:0]    place_req,
  output reg  [15:0]   place_bank,

  output reg  [7:0]    rsp_valid,
  output reg  [15:0]   rsp_core,

  output reg  [7:0]    count_opcode,
  output reg  [7:0]    count_idle,
  output reg  [7:0]    count_switch_error,
  output reg  [7:0]    count_type,
  output reg  [7:0]    count_switches
);

  localparam OP_DONE    = 2'd1;
  localparam OP_SWITCH  = 2'd2;
  localparam OP_RETYPE  = 2'd3;
  localparam T_ORDERED  = 2'd0;
  localparam T_ATOMIC   = 2'd1;
  localparam T_UNTAGGED = 2'd2;

  // ---------------------------------------------------------------------------
  // Head events, registered at the boundary
  // ---------------------------------------------------------------------------

  // Commit events are registered in the add tracker, which passes moves on
  // and delivers the slots of adds
  reg [3:0]  head_seen;
  reg [19:0] head_seen_core;

  always @(posedge clk) begin
    if (rst) begin
      head_seen <= 4'd0;
    end else begin
      head_seen <= head_valid;
    end
  end

  always @(posedge clk) begin
    head_seen_core <= head_core;
  end

  // ---------------------------------------------------------------------------
  // Per-core vectors
  // ---------------------------------------------------------------------------

  wire         open_go;
  wire [31:0]  fast_candidate;
  wire [31:0]  pulse_idle;
  wire [31:0]  pulse_switch_error;
  wire [31:0]  pulse_type;
  wire [31:0]  pulse_switches;
  wire [31:0]  leaves_bank;
  wire [15:0]  port_target;
  wire [31:0]  response_pending;
  wire [31:0]  response_sent;
  wire [63:0]  core_bank;
  wire [319:0] core_slot;
  wire [383:0] core_desc;
  wire [32*ROWS-1:0] row_hits;

  // ---------------------------------------------------------------------------
  // Responses sent in the last two cycles
  // ---------------------------------------------------------------------------

  // A response is owed until it has been on the port at an edge no later than
  // the request's or work-add's transfer. Both are evaluated two cycles after
  // that edge, so a response sent in those two cycles still counts as owed.
  reg [31:0] sent_last;
  reg [31:0] sent_before;

  always @(posedge clk) begin
    if (rst) begin
      sent_last   <= 32'd0;
      sent_before <= 32'd0;
    end else begin
      sent_last   <= response_sent;
      sent_before <= sent_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-core state
  // ---------------------------------------------------------------------------

  genvar c;
  genvar b;
  generate
    for (c = 0; c < 32; c = c + 1) begin : core
      localparam PORT  = c / 4;
      localparam LOCAL = c % 4;

      // Entry held by the core
      reg        held;
      reg        done_held;
      reg        rsp_owed;
      reg        rsp_pend;
      reg        slot_known;
      reg [3:0]  live_row;
      reg [1:0]  bank;
      reg [9:0]  slot;
      reg [11:0] desc;
      reg [31:0] tag;
      reg [1:0]  entry_type;
      reg [31:0] pending_tag;
      reg [1:0]  pending_type;
      reg        mark_valid;
      reg [1:0]  mark_op;

      // DONE outbox, which keeps a placed entry whose DONE was applied
      reg        done_valid;
      reg [1:0]  done_bank_q;
      reg [9:0]  done_slot_q;
      reg [11:0] done_desc_q;

      // Request from this core's cluster port
      wire        hit;
      wire [1:0]  op;
      wire [1:0]  new_type;
      wire [31:0] new_tag;
      wire        is_done;
      wire        is_switch;
      wire        idle;
      wire        owed;
      wire        done_now;
      wire        done_apply;
      wire        done_hold;
      wire        held_apply;
      wire        done_applied;
      wire        switch_accept;
      wire        same_tag;
      wire        retype_up;
      wire        switch_now;
      wire        switch_move;
      wire        fast_take;
      wire        done_load;
      wire        done_enter;
      wire        done_track;
      wire        open_here;
      wire        sent_recently;

      assign sent_recently = sent_last[c] | sent_before[c];

      assign hit       = req_valid[PORT] & (req_core[2*PORT +: 2] == LOCAL);
      assign op        = req_op[2*PORT +: 2];
      assign new_type  = (req_type[2*PORT +: 2] == 2'd3) ? T_UNTAGGED : req_type[2*PORT +: 2];
      assign new_tag   = req_tag[32*PORT +: 32];
      assign is_done   = hit & (op == OP_DONE);
      assign is_switch = hit & (op == OP_SWITCH);
      assign idle      = ~held | done_held;
      assign owed      = rsp_owed | rsp_pend | sent_recently;

      // A DONE waits only while a response is owed
      assign done_now      = is_done & ~idle;
      assign done_apply    = done_now & ~owed;
      assign done_hold     = done_now & owed;
      assign held_apply    = done_held & ~owed;
      assign done_applied  = done_apply | held_apply;
      assign switch_accept = is_switch & ~idle & ~owed;
      assign same_tag      = (tag == new_tag) & (entry_type != T_UNTAGGED) & (new_type != T_UNTAGGED);
      assign retype_up     = switch_accept & same_tag & (entry_type == T_ORDERED) & (new_type == T_ATOMIC);
      assign switch_now    = switch_accept & same_tag & ~((entry_type == T_ORDERED) & (new_type == T_ATOMIC));
      assign switch_move   = switch_accept & ~same_tag;

      assign open_here = open_go & open_select[c] & (open_early ? core_free_early[c] : core_free[c]);

      assign pulse_idle[c]         = (is_done | is_switch) & idle;
      assign pulse_switch_error[c] = is_switch & ~idle & owed;
      assign pulse_type[c]         = switch_accept & (req_type[2*PORT +: 2] == 2'd3);
      assign pulse_switches[c]     = switch_accept;

      // A move to another bank asks the pool for a place at once
      assign leaves_bank[c] = switch_move & (new_type != T_UNTAGGED) & (port_target[2*PORT +: 2] != bank);

      // Events of the four banks for this core: the slot of its added entry
      // from the add tracker, or the slot of a move
      wire [3:0]  commit_hit;
      wire [3:0]  head_hit;
      wire        commit_entry;
      wire        commit_entry_move;
      wire        commit_entry_add;
      wire        head_here;
      wire [9:0]  commit_entry_slot;
      wire [11:0] commit_entry_desc;
      wire [1:0]  commit_entry_bank;

      for (b = 0; b < 4; b = b + 1) begin : event_decode
        assign commit_hit[b] = event_valid[b] & (event_core[5*b +: 5] == c);
        assign head_hit[b]   = head_seen[b] & (head_seen_core[5*b +: 5] == c);
      end

      assign commit_entry      = |commit_hit;
      assign commit_entry_move = |(commit_hit & event_move);
      assign commit_entry_add  = commit_entry & ~commit_entry_move;
      assign head_here         = |head_hit;
      assign commit_entry_slot = ({10{commit_hit[0]}} & event_slot[9:0])
                               | ({10{commit_hit[1]}} & event_slot[19:10])
                               | ({10{commit_hit[2]}} & event_slot[29:20])
                               | ({10{commit_hit[3]}} & event_slot[39:30]);
      assign commit_entry_desc = ({12{commit_hit[0]}} & event_desc[11:0])
                               | ({12{commit_hit[1]}} & event_desc[23:12])
                               | ({12{commit_hit[2]}} & event_desc[35:24])
                               | ({12{commit_hit[3]}} & event_desc[47:36]);
      assign commit_entry_bank = {commit_hit[3] | commit_hit[2], commit_hit[3] | commit_hit[1]};

      // The entry as it stands after this cycle's events, for a DONE that
      // moves it to the outbox in the same cycle. A waiting SWITCH or RETYPE
      // mark asks the crossbar in the cycle its slot arrives, since the
      // crossbar reads the slot a cycle after its grant.
      wire        known_now;
      wire [9:0]  slot_now;
      wire [11:0] desc_now;

      assign known_now = slot_known | commit_entry;
      assign slot_now  = commit_entry ? commit_entry_slot : slot;
      assign desc_now  = commit_entry_add ? commit_entry_desc : desc;

      // An applied DONE of a placed entry takes the fast path or the outbox,
      // also in the cycle its slot arrives. The outbox is empty then, because
      // the add tracker delivers a slot only to a core whose outbox is empty,
      // and only the entry's own DONE fills it afterwards. The DONE of an
      // entry not yet placed goes to the entry's row in the add tracker.
      assign fast_candidate[c] = done_apply & known_now;
      assign fast_take         = fast_candidate[c] & fast_grant[PORT];
      assign done_load         = done_applied & known_now;
      assign done_enter        = done_load & ~fast_take;
      assign done_track        = done_applied & ~known_now;

      for (b = 0; b < ROWS; b = b + 1) begin : row_decode
        assign row_hits[32*b + c] = done_track & (live_row == b);
      end

      // Completion of an owed response
      wire move_done;
      wire head_done;
      wire rsp_now;

      assign move_done = commit_entry & commit_entry_move & rsp_owed & (pending_type != T_ATOMIC);
      assign head_done = head_here & rsp_owed;
      assign rsp_now   = switch_now | move_done | head_done;

      // Entry flags
      always @(posedge clk) begin
        if (rst) begin
          held       <= 1'b0;
          done_held  <= 1'b0;
          rsp_owed   <= 1'b0;
          rsp_pend   <= 1'b0;
          slot_known <= 1'b0;
          mark_valid <= 1'b0;
        end else begin
          if (open_here) begin
            held       <= 1'b1;
            done_held  <= 1'b0;
            rsp_owed   <= (open_type == T_ATOMIC);
            slot_known <= 1'b0;
          end else begin
            if (done_applied) begin
              held <= 1'b0;
            end
            if (done_hold) begin
              done_held <= 1'b1;
            end
            if (held_apply) begin
              done_held <= 1'b0;
            end
            if (retype_up || switch_move) begin
              rsp_owed <= 1'b1;
            end
            if (move_done || head_done) begin
              rsp_owed <= 1'b0;
            end
            if (commit_entry) begin
              slot_known <= 1'b1;
            end
          end
          // The SWITCH outbox and the pending response each hold one. A
          // SWITCH or an ATOMIC work-add is taken only while no response is
          // owed, and a response comes only after its SWITCH mark has left,
          // so neither is ever loaded while full. A response that is due in
          // this cycle competes at once, and waits here only if it loses.
          if (response_sent[c]) begin
            rsp_pend <= 1'b0;
          end else if (rsp_now) begin
            rsp_pend <= 1'b1;
          end
          if (outbox_grant[c]) begin
            mark_valid <= 1'b0;
          end
          if (retype_up || switch_move) begin
            mark_valid <= 1'b1;
          end
        end
      end

      // Entry fields
      always @(posedge clk) begin
        if (open_here) begin
          bank <= open_bank;
        end else if (commit_entry) begin
          bank <= commit_entry_bank;
        end
        if (open_here) begin
          live_row <= open_row;
        end
        if (commit_entry) begin
          slot <= commit_entry_slot;
        end
        if (commit_entry_add) begin
          desc <= commit_entry_desc;
        end
        if (open_here) begin
          tag        <= open_tag;
          entry_type <= open_type;
        end else if (retype_up || switch_now) begin
          entry_type <= new_type;
        end else if (commit_entry && commit_entry_move) begin
          tag        <= pending_tag;
          entry_type <= pending_type;
        end
        if (retype_up || switch_move) begin
          pending_tag  <= new_tag;
          pending_type <= new_type;
        end
        if (switch_move) begin
          mark_op <= OP_SWITCH;
        end else if (retype_up) begin
          mark_op <= OP_RETYPE;
        end
      end

      // DONE outbox. Its fields are loaded with every DONE of a placed entry,
      // and only the valid flag waits for the fast path's answer, which
      // settles late in the cycle.
      always @(posedge clk) begin
        if (rst) begin
          done_valid <= 1'b0;
        end else if (done_enter) begin
          done_valid <= 1'b1;
        end else if (done_grant[c]) begin
          done_valid <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (done_load) begin
          done_bank_q <= bank;
          done_slot_q <= slot_now;
          done_desc_q <= desc_now;
        end
      end

      assign core_free[c]              = ~held & ~owed;
      assign core_free_early[c]        = ~held & ~owed & ~hit & ~port_core[c];
      assign response_pending[c]       = rsp_pend | rsp_now;
      assign outbox_busy[c]            = done_valid;
      assign done_req[c]               = done_valid;
      assign done_bank[2*c +: 2]       = done_bank_q;
      assign done_slot[10*c +: 10]     = done_slot_q;
      assign done_desc[12*c +: 12]     = done_desc_q;
      assign outbox_req[c]             = mark_valid & known_now;
      assign outbox_bank[2*c +: 2]     = bank;
      assign outbox_op[2*c +: 2]       = mark_op;
      assign outbox_slot[10*c +: 10]   = slot;
      assign outbox_tag[32*c +: 32]    = pending_tag;
      assign outbox_type[2*c +: 2]     = pending_type;
      assign core_bank[2*c +: 2]       = bank;
      assign core_slot[10*c +: 10]     = slot_now;
      assign core_desc[12*c +: 12]     = desc_now;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Opening of a work-add
  // ---------------------------------------------------------------------------

  assign open_go = open_valid & ~open_blocked;

  // An early opening, one cycle after the transfer, finds the core free
  // only if no request of the core is in the middle band or the port
  // register, so it never overtakes a request of the same or the previous
  // edge (section 2.3).
  assign open_accept = open_go & (|(open_select & (open_early ? core_free_early : core_free)));

  // ---------------------------------------------------------------------------
  // DONEs for entries not yet placed, by tracker row
  // ---------------------------------------------------------------------------

  genvar r;
  generate
    for (r = 0; r < ROWS; r = r + 1) begin : row_done_any
      assign row_done[r] = |row_hits[32*r +: 32];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Per-port views: fast DONE candidates, counter events and responses
  // ---------------------------------------------------------------------------

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : port
      wire [4:0] addressed;

      assign addressed = 5'd4 * n + {3'd0, req_core[2*n +: 2]};

      assign port_target[2*n +: 2] = req_tag[32*n +: 2] ^ req_tag[32*n + 10 +: 2] ^ req_tag[32*n + 20 +: 2] ^ req_tag[32*n + 30 +: 2];

      assign fast_req[n]           = |fast_candidate[4*n +: 4];
      assign fast_bank[2*n +: 2]   = core_bank[2*addressed +: 2];
      assign fast_slot[10*n +: 10] = core_slot[10*addressed +: 10];
      assign fast_desc[12*n +: 12] = core_desc[12*addressed +: 12];
      assign fast_core[5*n +: 5]   = addressed;

      always @(posedge clk) begin
        if (rst) begin
          count_opcode[n]       <= 1'b0;
          count_idle[n]         <= 1'b0;
          count_switch_error[n] <= 1'b0;
          count_type[n]         <= 1'b0;
          count_switches[n]     <= 1'b0;
        end else begin
          count_opcode[n]       <= req_valid[n] & ((req_op[2*n +: 2] == 2'd0) | (req_op[2*n +: 2] == 2'd3));
          count_idle[n]         <= |pulse_idle[4*n +: 4];
          count_switch_error[n] <= |pulse_switch_error[4*n +: 4];
          count_type[n]         <= |pulse_type[4*n +: 4];
          count_switches[n]     <= |pulse_switches[4*n +: 4];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          place_req[n] <= 1'b0;
        end else begin
          place_req[n] <= |leaves_bank[4*n +: 4];
        end
      end

      always @(posedge clk) begin
        place_bank[2*n +: 2] <= core_bank[2*addressed +: 2];
      end

      // Response queue of the cluster, one pending bit per core
      reg  [1:0] last_core;
      wire [3:0] pending;
      wire [7:0] pending_twice;
      wire [7:0] rotated;
      wire [3:0] rotated_first;
      wire [1:0] offset;
      wire [1:0] chosen;
      wire       any;

      assign pending       = response_pending[4*n +: 4];
      assign any           = |pending;
      assign pending_twice = {pending, pending};
      assign rotated       = pending_twice >> (last_core + 2'd1);
      assign rotated_first = rotated[3:0] & ~(rotated[3:0] - 4'd1);
      assign offset        = {rotated_first[3] | rotated_first[2], rotated_first[3] | rotated_first[1]};
      assign chosen        = last_core + 2'd1 + offset;

      assign response_sent[4*n +: 4] = any ? (4'd1 << chosen) : 4'd0;

      always @(posedge clk) begin
        if (rst) begin
          last_core <= 2'd3;
        end else if (any) begin
          last_core <= chosen;
        end
      end

      always @(posedge clk) begin
        if (rst || rst_early) begin
          rsp_valid[n]       <= 1'b0;
          rsp_core[2*n +: 2] <= 2'd0;
        end else begin
          rsp_valid[n] <= any;
          if (any) begin
            rsp_core[2*n +: 2] <= chosen;
          end
        end
      end
    end
  endgenerate

endmodule
