// =============================================================================
// oqm_bank_append.v  in-order tag pipeline for adds, moves and relinks
// =============================================================================

module oqm_bank_append (
  input  wire         clk,
  input  wire         rst,

  input  wire         add_valid,
  input  wire [31:0]  add_tag,
  input  wire [7:0]   add_set,
  input  wire [1:0]   add_type,
  input  wire [4:0]   add_core,
  input  wire [11:0]  add_desc,
  output reg          add_credit,

  input  wire         mi_valid,
  input  wire [31:0]  mi_tag,
  input  wire [7:0]   mi_set,
  input  wire [1:0]   mi_type,
  input  wire [4:0]   mi_core,
  input  wire [11:0]  mi_desc,

  input  wire         relink_push,
  input  wire [9:0]   relink_slot,
  input  wire [4:0]   relink_core,
  input  wire [11:0]  relink_desc,
  input  wire [31:0]  relink_tag,
  input  wire [7:0]   relink_set,
  input  wire [1:0]   relink_type,
  output reg  [1:0]   relink_count,

  input  wire         slot_valid,
  input  wire [9:0]   slot,
  input  wire         add_room,
  input  wire         early_room,
  output wire [3:0]   add_held,
  output wire [2:0]   add_prepaid,
  output wire         head_paid,
  output wire         claim_valid,
  output wire [9:0]   claim_slot,
  output wire         claim_move,
  output wire         claim_hold,

  output wire [3:0]   tag_ce,
  output wire [3:0]   tag_we,
  output wire [7:0]   tag_addr,
  output wire [63:0]  tag_wdata,
  input  wire [255:0] tag_rdata,

  input  wire [3:0]   read_lines,
  output wire [3:0]   link_we,
  output wire [31:0]  link_addr,
  output wire [127:0] link_wdata,
  output wire [1:0]   hold_valid,
  output wire [19:0]  hold_slot,
  output wire [63:0]  hold_word,

  output wire         commit_valid,
  output wire [9:0]   commit_slot,
  output wire         commit_alloc,
  output wire         commit_head,
  output wire         commit_untagged,
  output wire         commit_atomic,
  output wire [4:0]   commit_core,
  output wire         link_valid,
  output wire [9:0]   link_slot,

  input  wire         clear_valid,
  input  wire [7:0]   clear_set,
  input  wire [1:0]   clear_way,
  input  wire         overflow_leave,
  input  wire [4:0]   overflow_group,
  input  wire         overflow_next_valid,
  input  wire [9:0]   overflow_next,
  input  wire         overflow_empty,
  output reg          overflow_valid,
  output reg  [9:0]   overflow_head,

  output reg          evt_commit_valid,
  output reg  [4:0]   evt_commit_core,
  output reg  [9:0]   evt_commit_slot,
  output reg          evt_commit_move,
  output reg  [10:0]  stat_ovf
);

  localparam ENTRY  = 59;
  localparam RELINK = 69;
  localparam ATOMIC = 2'd1;

  // ---------------------------------------------------------------------------
  // Add queue
  // ---------------------------------------------------------------------------

  // An add or move that finds its queue empty may start straight from the
  // input register, and is queued only when it cannot. The top holds two add
  // credits. An add returns its credit when it starts, or when it is queued
  // while the bank has slots to spare, and the slot is then reserved for it
  // (paid), so that a full bank never holds more than two adds waiting for a
  // slot. The queue holds the two adds of the top's credits and six paid ones.
  // One credit pulse a cycle: an add queued while an unpaid one starts is not
  // paid. Adds start after moves and relinks, so with two paid places the
  // work-add port waited for this bank's credit in a quarter of the workload's
  // cycles, and every other bank's work-adds waited behind it.
  reg  [ENTRY-1:0] add_queue [0:7];
  reg  [7:0]       add_paid;
  reg  [3:0]       add_count;
  reg  [2:0]       paid_count;
  wire [ENTRY-1:0] add_input;
  wire [ENTRY-1:0] add_first;
  wire             add_pop;
  wire             add_direct;
  wire             add_push;
  wire             pay_now;
  wire [3:0]       add_left;

  assign add_input   = {add_tag, add_set, add_type, add_core, add_desc};
  assign add_first   = add_queue[0];
  assign add_push    = add_valid & ~add_direct;
  assign pay_now     = add_push & early_room & (paid_count != 3'd6) & ~(add_pop & ~add_paid[0]);
  assign add_left    = add_count - {3'd0, add_pop};
  assign head_paid   = (add_count != 4'd0) & add_paid[0];
  assign add_held    = add_count;
  assign add_prepaid = paid_count;

  always @(posedge clk) begin
    if (rst) begin
      add_count  <= 4'd0;
      paid_count <= 3'd0;
    end else begin
      add_count  <= add_left + {3'd0, add_push};
      paid_count <= paid_count + {2'b0, pay_now} - {2'b0, add_pop & add_paid[0]};
    end
  end

  always @(posedge clk) begin : add_shift
    integer k;
    if (add_pop) begin
      for (k = 0; k < 7; k = k + 1) begin
        add_queue[k] <= add_queue[k + 1];
        add_paid[k]  <= add_paid[k + 1];
      end
    end
    if (add_push) begin
      add_queue[add_left[2:0]] <= add_input;
      add_paid[add_left[2:0]]  <= pay_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Move-in queue
  // ---------------------------------------------------------------------------

  reg  [ENTRY-1:0] move_first;
  reg  [ENTRY-1:0] move_second;
  reg  [1:0]       move_count;
  wire [ENTRY-1:0] move_input;
  wire             move_pop;
  wire             move_direct;
  wire             move_push;
  wire [1:0]       move_left;

  assign move_input = {mi_tag, mi_set, mi_type, mi_core, mi_desc};
  assign move_push  = mi_valid & ~move_direct;
  assign move_left  = move_count - {1'b0, move_pop};

  always @(posedge clk) begin
    if (rst) begin
      move_count <= 2'd0;
    end else begin
      move_count <= move_left + {1'b0, move_push};
    end
  end

  always @(posedge clk) begin
    if (move_pop) begin
      move_first <= move_second;
    end
    if (move_push && move_left == 2'd0) begin
      move_first <= move_input;
    end
    if (move_push && move_left == 2'd1) begin
      move_second <= move_input;
    end
  end

  // ---------------------------------------------------------------------------
  // Relink queue
  // ---------------------------------------------------------------------------

  reg  [RELINK-1:0] relink_first;
  reg  [RELINK-1:0] relink_second;
  wire              relink_pop;
  wire [1:0]        relink_left;

  assign relink_left = relink_count - {1'b0, relink_pop};

  always @(posedge clk) begin
    if (rst) begin
      relink_count <= 2'd0;
    end else begin
      relink_count <= relink_left + {1'b0, relink_push};
    end
  end

  always @(posedge clk) begin
    if (relink_pop) begin
      relink_first <= relink_second;
    end
    if (relink_push && relink_left == 2'd0) begin
      relink_first <= {relink_slot, relink_tag, relink_set, relink_type, relink_core, relink_desc};
    end
    if (relink_push && relink_left == 2'd1) begin
      relink_second <= {relink_slot, relink_tag, relink_set, relink_type, relink_core, relink_desc};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: choose an operation and read the tag ways
  // ---------------------------------------------------------------------------

  // An operation starts no sooner than two cycles after the one before, and
  // not in the cycle after a commit, which writes that commit's tag word. So
  // stage 1 always sees the commit before it, in the macro or in the write
  // register, and is always empty while a commit is held.
  reg  first_valid;
  reg  write_pending;
  wire stall;

  wire             move_ready;
  wire             add_ready;
  wire             take_move;
  wire             take_relink;
  wire             take_add;
  wire             start;
  wire [ENTRY-1:0] start_entry;
  wire [9:0]       start_slot;
  wire [31:0]      start_tag;
  wire [7:0]       start_set;
  wire [1:0]       start_type;
  wire [4:0]       start_core;
  wire [11:0]      start_desc;
  wire             start_untagged;

  assign move_ready  = (move_count != 2'd0) | mi_valid;
  assign add_ready   = (add_count != 4'd0) | add_valid;
  assign take_move   = move_ready & slot_valid;
  assign take_relink = ~take_move & (relink_count != 2'd0);
  assign take_add    = ~take_move & ~take_relink & add_ready & slot_valid & add_room;
  assign start       = ~first_valid & ~write_pending & ~stall & (take_move | take_relink | take_add);

  assign add_pop     = start & take_add & (add_count != 4'd0);
  assign add_direct  = start & take_add & (add_count == 4'd0);
  assign move_pop    = start & take_move & (move_count != 2'd0);
  assign move_direct = start & take_move & (move_count == 2'd0);
  assign relink_pop  = start & take_relink;

  wire [ENTRY-1:0] move_entry;
  wire [ENTRY-1:0] add_entry;

  assign move_entry  = (move_count != 2'd0) ? move_first : move_input;
  assign add_entry   = (add_count != 4'd0) ? add_first : add_input;
  assign start_entry = take_move ? move_entry : (take_relink ? relink_first[ENTRY-1:0] : add_entry);
  assign start_slot  = take_relink ? relink_first[RELINK-1:ENTRY] : slot;
  assign {start_tag, start_set, start_type, start_core, start_desc} = start_entry;

  // Type 3 is taken as UNTAGGED, which needs no lookup
  assign start_untagged = start_type[1];

  assign claim_valid = start & ~take_relink;
  assign claim_slot  = slot;
  assign claim_move  = take_move;
  assign claim_hold  = stall;

  always @(posedge clk) begin
    if (rst) begin
      add_credit <= 1'b0;
    end else begin
      add_credit <= add_direct | pay_now | (add_pop & ~add_paid[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag write register
  // ---------------------------------------------------------------------------

  reg        write_known;
  reg [7:0]  write_set;
  reg [1:0]  write_way;
  reg [63:0] write_word;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : tag_port
      assign tag_ce[w] = (start & ~start_untagged) | (write_pending & (write_way == w));
      assign tag_we[w] = write_pending & (write_way == w);
    end
  endgenerate

  assign tag_addr  = write_pending ? write_set : start_set;
  assign tag_wdata = write_word;

  // ---------------------------------------------------------------------------
  // Stage 1: compare tags, choose hit, open or overflow
  // ---------------------------------------------------------------------------

  reg         first_move;
  reg         first_relink;
  reg  [9:0]  first_slot;
  reg  [31:0] first_tag;
  reg  [7:0]  first_set;
  reg  [1:0]  first_type;
  reg  [4:0]  first_core;
  reg  [11:0] first_desc;

  always @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= start;
    end
  end

  always @(posedge clk) begin
    first_move   <= take_move;
    first_relink <= take_relink;
    first_slot   <= start_slot;
    first_tag    <= start_tag;
    first_set    <= start_set;
    first_type   <= start_type;
    first_core   <= start_core;
    first_desc   <= start_desc;
  end

  reg  [1023:0] tag_valid;
  reg  [1:0]    rotate;
  reg  [10:0]   group_count [0:31];

  wire [3:0]    ways_valid;
  wire [255:0]  way_word;
  wire [3:0]    way_hit;
  wire [3:0]    way_cleared;
  wire          any_hit;
  wire [1:0]    hit_way;
  wire          set_full;
  wire          group_busy;
  wire          first_untagged;
  wire          decide_hit;
  wire          decide_open;
  wire          decide_overflow;
  reg  [1:0]    free_way;
  wire [1:0]    chosen_way;
  wire [63:0]   hit_word;
  wire [9:0]    first_tail;
  wire          first_behind;

  assign ways_valid = tag_valid[4*first_set +: 4];

  generate
    for (w = 0; w < 4; w = w + 1) begin : compare
      wire forward;

      // The previous operation's tag word is still in the write register
      // while this operation's read was taken from the macro.
      assign forward = write_known & (write_set == first_set) & (write_way == w);

      assign way_word[64*w +: 64] = forward ? write_word : tag_rdata[64*w +: 64];
      assign way_hit[w]           = ways_valid[w] & (way_word[64*w +: 32] == first_tag);
      assign way_cleared[w]       = clear_valid & (clear_set == first_set) & (clear_way == w);
    end
  endgenerate

  assign any_hit  = |way_hit;
  assign hit_way  = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign set_full = &ways_valid;
  assign hit_word = way_word[64*hit_way +: 64];

  // A missing tag joins the overflow list while any tag of its group of eight
  // sets is there, so that one tag never sits in both a way and the list.
  assign group_busy = (group_count[first_set[7:3]] != 11'd0);

  always @* begin : rotation
    integer k;
    free_way = rotate;
    for (k = 3; k >= 0; k = k - 1) begin
      if (!ways_valid[rotate + k[1:0]]) begin
        free_way = rotate + k[1:0];
      end
    end
  end

  assign first_untagged  = first_type[1];
  assign decide_hit      = ~first_untagged & any_hit;
  assign decide_overflow = ~first_untagged & ~any_hit & (set_full | group_busy);
  assign decide_open     = ~first_untagged & ~any_hit & ~set_full & ~group_busy;
  assign chosen_way      = any_hit ? hit_way : free_way;

  // ---------------------------------------------------------------------------
  // Stage 2: commit
  // ---------------------------------------------------------------------------

  reg         second_valid;
  reg         second_move;
  reg         second_relink;
  reg  [9:0]  second_slot;
  reg  [31:0] second_tag;
  reg  [7:0]  second_set;
  reg         second_untagged;
  reg         second_atomic;
  reg  [4:0]  second_core;
  reg  [11:0] second_desc;
  reg         second_hit;
  reg         second_open;
  reg         second_overflow;
  reg  [1:0]  second_way;
  reg  [9:0]  second_tail;
  reg  [11:0] second_tail_desc;
  reg         second_behind;
  reg         second_told;
  wire        early_event;
  wire        late_event;

  wire commit;
  wire tail_gone;

  always @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid | stall;
    end
  end

  always @(posedge clk) begin
    if (first_valid) begin
      second_move      <= first_move;
      second_relink    <= first_relink;
      second_slot      <= first_slot;
      second_tag       <= first_tag;
      second_set       <= first_set;
      second_untagged  <= first_untagged;
      second_atomic    <= (first_type == ATOMIC);
      second_core      <= first_core;
      second_desc      <= first_desc;
      second_hit       <= decide_hit;
      second_open      <= decide_open;
      second_overflow  <= decide_overflow;
      second_way       <= decide_overflow ? 2'd0 : chosen_way;
      second_tail      <= first_tail;
      second_tail_desc <= hit_word[53:42];
      second_told      <= early_event;
    end
  end

  // A held commit keeps watching its old tail, so a flow or overflow list
  // that empties meanwhile is opened again rather than linked behind a slot
  // that has left.
  always @(posedge clk) begin
    if (first_valid) begin
      second_behind <= first_behind;
    end else if (stall && tail_gone) begin
      second_behind <= 1'b0;
    end
  end

  reg  [9:0]  overflow_tail;
  reg  [11:0] overflow_tail_desc;
  reg  [7:0]  overflow_tail_set;
  reg  [10:0] overflow_count;

  // Whether the old tail is still there is settled in stage 1, counting what
  // the engine empties at the end of it. A hit whose flow emptied since the
  // lookup, or an overflow list that emptied, opens again with this slot as
  // head. An engine about to empty it in the commit cycle sees the forward
  // instead and keeps it.
  assign first_tail   = decide_hit ? hit_word[41:32] : overflow_tail;
  assign first_behind = (decide_hit & ~way_cleared[hit_way]) | (decide_overflow & overflow_valid & ~overflow_empty);

  wire        behind;
  wire [9:0]  tail_slot;
  wire [31:0] tail_word;
  wire [31:0] own_word;
  wire        way_set;

  assign tail_gone = (second_hit & clear_valid & (clear_set == second_set) & (clear_way == second_way)) | (second_overflow & overflow_empty);

  assign commit    = second_valid & ~stall;
  assign behind    = commit & second_behind;
  assign way_set   = commit & (second_open | (second_hit & ~second_behind));
  assign tail_slot = second_tail;
  assign tail_word = second_hit ? {second_way, second_set, second_tail_desc, second_slot} : {2'd0, overflow_tail_set, overflow_tail_desc, second_slot};
  assign own_word  = {second_way, second_set, second_desc, 10'd0};

  assign commit_valid    = commit;
  assign commit_slot     = second_slot;
  assign commit_alloc    = ~second_relink;
  assign commit_head     = second_untagged | second_open | ((second_hit | second_overflow) & ~second_behind);
  assign commit_untagged = second_untagged;
  assign commit_atomic   = second_atomic;
  assign commit_core     = second_core;
  assign link_valid      = behind;
  assign link_slot       = tail_slot;

  // Tag word of the new tail
  always @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_known   <= 1'b0;
    end else begin
      write_pending <= commit & (second_hit | second_open);
      write_known   <= write_known | (commit & (second_hit | second_open));
    end
  end

  always @(posedge clk) begin
    if (commit && (second_hit || second_open)) begin
      write_set  <= second_set;
      write_way  <= second_way;
      write_word <= {10'd0, second_desc, second_slot, second_tag};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else if (commit && second_open) begin
      rotate <= second_way + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag way valid flops
  // ---------------------------------------------------------------------------

  wire [255:0] set_line;
  wire [255:0] clear_line;

  assign set_line   = {256{way_set}} & ({255'd0, 1'b1} << second_set);
  assign clear_line = {256{clear_valid}} & ({255'd0, 1'b1} << clear_set);

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : way_valid
      for (w = 0; w < 4; w = w + 1) begin : way
        wire set_here;
        wire clear_here;

        assign set_here   = set_line[s] & (second_way == w);
        assign clear_here = clear_line[s] & (clear_way == w);

        // An open in the same cycle as the engine's clear wins
        always @(posedge clk) begin
          if (rst) begin
            tag_valid[4*s + w] <= 1'b0;
          end else begin
            tag_valid[4*s + w] <= set_here | (tag_valid[4*s + w] & ~clear_here);
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Overflow list
  // ---------------------------------------------------------------------------

  wire        join_overflow;
  wire [10:0] overflow_more;
  wire [10:0] overflow_less;

  assign join_overflow = commit & second_overflow;

  // The engine's leave settles late in the cycle, so it selects between
  // counts made ahead from the register and is kept off the carry chain.
  assign overflow_more = overflow_count + 11'd1;
  assign overflow_less = overflow_count - 11'd1;

  always @(posedge clk) begin
    if (rst) begin
      overflow_valid <= 1'b0;
      overflow_count <= 11'd0;
      stat_ovf       <= 11'd0;
    end else begin
      overflow_valid <= (overflow_valid & ~overflow_empty) | join_overflow;
      if (join_overflow && !overflow_leave) begin
        overflow_count <= overflow_more;
      end else if (overflow_leave && !join_overflow) begin
        overflow_count <= overflow_less;
      end
      stat_ovf       <= overflow_count;
    end
  end

  always @(posedge clk) begin
    if (join_overflow && !second_behind) begin
      overflow_head <= second_slot;
    end else if (overflow_next_valid) begin
      overflow_head <= overflow_next;
    end
  end

  always @(posedge clk) begin
    if (join_overflow) begin
      overflow_tail      <= second_slot;
      overflow_tail_desc <= second_desc;
      overflow_tail_set  <= second_set;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : group
      wire        up;
      wire        down;
      wire [10:0] more;
      wire [10:0] less;

      assign up   = join_overflow & (second_set[7:3] == n);
      assign down = overflow_leave & (overflow_group == n);

      // Counts made ahead, as for the overflow count
      assign more = group_count[n] + 11'd1;
      assign less = group_count[n] - 11'd1;

      always @(posedge clk) begin
        if (rst) begin
          group_count[n] <= 11'd0;
        end else if (up && !down) begin
          group_count[n] <= more;
        end else if (down && !up) begin
          group_count[n] <= less;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Link writes
  // ---------------------------------------------------------------------------

  // A commit writes the new slot's own word and, behind a tail, the old
  // tail's word. Engine reads win the macro, and a write that meets one, or
  // the own write on the same macro, waits in its hold register. The commit
  // stage is held while either hold register is full, and the engine takes a
  // word still held in place of the stale one it read.
  reg        own_hold_valid;
  reg [9:0]  own_hold_slot;
  reg [31:0] own_hold_word;
  reg        tail_hold_valid;
  reg [9:0]  tail_hold_slot;
  reg [31:0] tail_hold_word;

  wire        own_valid;
  wire [9:0]  own_target;
  wire [31:0] own_data;
  wire        tail_valid;
  wire [9:0]  tail_target;
  wire [31:0] tail_data;
  wire        own_go;
  wire        tail_go;

  assign stall = second_valid & (own_hold_valid | tail_hold_valid);

  // A commit finds both hold registers empty, so they select on their own
  assign own_valid   = commit | own_hold_valid;
  assign own_target  = own_hold_valid ? own_hold_slot : second_slot;
  assign own_data    = own_hold_valid ? own_hold_word : own_word;
  assign tail_valid  = behind | tail_hold_valid;
  assign tail_target = tail_hold_valid ? tail_hold_slot : tail_slot;
  assign tail_data   = tail_hold_valid ? tail_hold_word : tail_word;

  assign own_go  = own_valid & ~read_lines[own_target[1:0]];
  assign tail_go = tail_valid & ~read_lines[tail_target[1:0]] & ~(own_valid & (own_target[1:0] == tail_target[1:0]));

  always @(posedge clk) begin
    if (rst) begin
      own_hold_valid  <= 1'b0;
      tail_hold_valid <= 1'b0;
    end else begin
      own_hold_valid  <= own_valid & ~own_go;
      tail_hold_valid <= tail_valid & ~tail_go;
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      own_hold_slot  <= second_slot;
      own_hold_word  <= own_word;
      tail_hold_slot <= tail_slot;
      tail_hold_word <= tail_word;
    end
  end

  // The commit event leaves from stage 1 when both link hold registers are
  // empty, since stage 2 then commits in the next cycle without a hold, and
  // otherwise with the commit. Events stay in operation order, because stage
  // 1 is empty while a commit is held.
  assign early_event = first_valid & ~own_hold_valid & ~tail_hold_valid;
  assign late_event  = commit & ~second_told;

  always @(posedge clk) begin
    if (rst) begin
      evt_commit_valid <= 1'b0;
    end else begin
      evt_commit_valid <= early_event | late_event;
    end
  end

  always @(posedge clk) begin
    if (early_event) begin
      evt_commit_core <= first_core;
      evt_commit_slot <= first_slot;
      evt_commit_move <= first_move | first_relink;
    end else if (late_event) begin
      evt_commit_core <= second_core;
      evt_commit_slot <= second_slot;
      evt_commit_move <= second_move | second_relink;
    end
  end

  assign hold_valid = {tail_hold_valid, own_hold_valid};
  assign hold_slot  = {tail_hold_slot, own_hold_slot};
  assign hold_word  = {tail_hold_word, own_hold_word};

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : link_port
      wire own_here;
      wire tail_here;

      assign own_here  = own_valid & (own_target[1:0] == m);
      assign tail_here = tail_valid & (tail_target[1:0] == m) & ~own_here;

      assign link_we[m]             = (own_here | tail_here) & ~read_lines[m];
      assign link_addr[8*m +: 8]    = own_here ? own_target[9:2] : tail_target[9:2];
      assign link_wdata[32*m +: 32] = own_here ? own_data : tail_data;
    end
  endgenerate

endmodule
