// =============================================================================
// oqm_bank_hol.v  head-of-list engine, release and moves out
// =============================================================================

module oqm_bank_hol #(
  parameter ENTRIES = 1024
) (
  input  wire               clk,
  input  wire               rst,

  input  wire               mark_done,
  input  wire               mark_switch,
  input  wire               mark_xbank,
  input  wire [9:0]         mark_slot,
  input  wire [11:0]        mark_desc,
  input  wire               mo_gnt,
  input  wire               rel_credit,

  output wire               credit_ok,
  output wire               relink_ok,
  input  wire [ENTRIES-1:0] work,
  input  wire [ENTRIES-1:0] remote,
  input  wire [ENTRIES-1:0] done_bits,
  input  wire [ENTRIES-1:0] switch_bits,

  input  wire               mark_head,
  output wire [9:0]         read_slot,
  input  wire               read_next_valid,
  input  wire               read_untagged,
  input  wire [4:0]         read_core,

  output reg  [31:0]        select_high,
  output reg  [31:0]        select_low,
  input  wire               select_done,
  input  wire               select_switch,
  input  wire               select_xbank,

  output wire               depart_valid,
  output wire               depart_free,
  output wire               notify_valid,
  output wire [9:0]         engine_slot,
  output wire               head_valid,
  output wire [9:0]         head_slot,

  input  wire [127:0]       link_rdata,
  input  wire [1:0]         hold_valid,
  input  wire [19:0]        hold_slot,
  input  wire [63:0]        hold_word,
  output wire               link_chain,
  output wire [9:0]         link_chain_slot,
  output wire               link_other,
  output wire [9:0]         link_other_slot,

  input  wire               append_link_valid,
  input  wire [9:0]         append_link_tail,
  input  wire [9:0]         append_new_slot,
  input  wire               commit_valid,
  input  wire               commit_head,
  input  wire               commit_atomic,
  input  wire [4:0]         commit_core,
  output wire               commit_notified,
  input  wire [1:0]         relink_count,
  input  wire               overflow_valid,
  input  wire [9:0]         overflow_head,

  output wire               clear_valid,
  output wire [7:0]         clear_set,
  output wire [1:0]         clear_way,
  output wire               overflow_leave,
  output wire [4:0]         overflow_group,
  output wire               overflow_next_valid,
  output wire [9:0]         overflow_next,
  output wire               overflow_empty,

  output wire               relink_push,
  output wire [9:0]         relink_slot,
  output wire [4:0]         relink_core,
  output wire [11:0]        relink_desc,
  output wire [31:0]        relink_tag,
  output wire [7:0]         relink_set,
  output wire [1:0]         relink_type,

  output wire [4:0]         switch_core,
  input  wire [31:0]        switch_tag,
  input  wire [7:0]         switch_set,
  input  wire [1:0]         switch_type,
  input  wire [1:0]         switch_bank,

  output reg                rel_valid,
  output reg  [11:0]        rel_desc,
  output reg  [9:0]         rel_slot,
  output reg  [4:0]         rel_core,
  output reg                rel_ordered,

  output reg                mo_valid,
  output reg  [31:0]        mo_tag,
  output reg  [7:0]         mo_set,
  output reg  [1:0]         mo_type,
  output reg  [1:0]         mo_bank,
  output reg  [4:0]         mo_core,
  output reg  [11:0]        mo_desc,

  output reg                evt_head_valid,
  output reg  [4:0]         evt_head_core
);

  localparam GROUPS      = (ENTRIES + 31) / 32;
  localparam REL_CREDITS = 3'd4;

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // An operation is a release (done), a relink (switch), a move out (switch
  // and xbank) or a head event (neither done nor switch).
  reg        first_valid;
  reg [9:0]  first_slot;
  reg        first_done;
  reg        first_switch;
  reg        first_xbank;
  reg        first_mark;
  reg        first_early;
  reg [11:0] first_mark_desc;

  reg        second_valid;
  reg [9:0]  second_slot;
  reg        second_next_valid;
  reg [9:0]  second_next;
  reg [4:0]  second_core;
  reg        second_untagged;
  reg [11:0] second_desc;
  reg [7:0]  second_set;
  reg [1:0]  second_way;
  reg        second_local;
  reg        second_remote;
  reg        second_overflow;

  reg [2:0]  credits;
  reg [1:0]  grants;
  wire       grant_ok;

  // DONE mark that waits for the engine
  reg        late_valid;
  reg [9:0]  late_slot;
  reg [11:0] late_desc;
  wire       late_go;

  // Grants not yet given to a move. One that arrives in this cycle already
  // counts, and a move takes its grant in the cycle its address goes out.
  assign credit_ok = (credits != 3'd0);
  assign relink_ok = ({1'b0, relink_count} + {1'b0, second_valid & second_local}) < 3'd2;
  assign grant_ok  = (grants != 2'd0) | mo_gnt;

  // Search results and the starts taken from them. The searches' start
  // points follow a start a cycle later, from first_slot, to keep the late
  // start decision off their enables.
  reg  [9:0] found_slot;
  reg  [9:0] remote_slot;
  wire       found_go;
  wire       remote_go;
  reg        found_taken;
  reg        remote_taken;

  // ---------------------------------------------------------------------------
  // Work search over the slots
  // ---------------------------------------------------------------------------

  wire [GROUPS*32-1:0] work_padded;
  wire [GROUPS*32-1:0] remote_padded;
  wire [GROUPS*32-1:0] done_padded;
  wire [GROUPS*32-1:0] switch_padded;
  reg  [GROUPS-1:0]    work_any;
  reg  [GROUPS*5-1:0]  work_first;
  reg  [GROUPS*2-1:0]  work_kind;

  generate
    if (GROUPS * 32 > ENTRIES) begin : pad
      assign work_padded   = {{(GROUPS*32-ENTRIES){1'b0}}, work};
      assign remote_padded = {{(GROUPS*32-ENTRIES){1'b0}}, remote};
      assign done_padded   = {{(GROUPS*32-ENTRIES){1'b0}}, done_bits};
      assign switch_padded = {{(GROUPS*32-ENTRIES){1'b0}}, switch_bits};
    end else begin : exact
      assign work_padded   = work;
      assign remote_padded = remote;
      assign done_padded   = done_bits;
      assign switch_padded = switch_bits;
    end
  endgenerate

  // Each group gives a working slot together with what that slot asks for,
  // so that a start needs no second read of the slot flops. A relink keeps
  // its slot, so a search from the lowest slot let a few relinking heads
  // starve the rest of their group. The search in a group therefore starts
  // after the slot the group last gave. A group with no work from there
  // shows none for a cycle and starts again from its lowest slot.
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      wire [31:0] bits;
      wire [31:0] ahead;
      reg  [4:0]  start;
      reg  [31:0] chosen;
      reg  [4:0]  index;

      assign bits  = work_padded[32*g +: 32];
      assign ahead = bits & ~((32'd1 << start) - 32'd1);

      always @* begin : search
        integer k;
        reg seen;
        seen   = 1'b0;
        index  = 5'd0;
        chosen = 32'd0;
        for (k = 0; k < 32; k = k + 1) begin
          chosen[k] = ahead[k] & ~seen;
          seen      = seen | ahead[k];
          index     = index | ({5{chosen[k]}} & k[4:0]);
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          work_any[g] <= 1'b0;
          start       <= 5'd0;
        end else begin
          work_any[g] <= |ahead;
          if (found_taken && first_slot[9:5] == g) begin
            start <= first_slot[4:0] + 5'd1;
          end else if (!(|ahead)) begin
            start <= 5'd0;
          end
        end
      end

      always @(posedge clk) begin
        work_first[5*g +: 5] <= index;
        work_kind[2*g]       <= |(chosen & done_padded[32*g +: 32]);
        work_kind[2*g+1]     <= |(chosen & switch_padded[32*g +: 32]);
      end
    end
  endgenerate

  // Round robin over the groups, so that busy low slots do not starve high ones
  reg  [4:0] rotate;
  reg  [4:0] pick_upper;
  reg  [4:0] pick_any;
  reg        upper_found;
  wire [4:0] pick;

  always @* begin : choose
    integer k;
    pick_upper  = 5'd0;
    pick_any    = 5'd0;
    upper_found = 1'b0;
    for (k = GROUPS - 1; k >= 0; k = k - 1) begin
      if (work_any[k]) begin
        pick_any = k[4:0];
      end
      if (work_any[k] && k >= rotate) begin
        pick_upper  = k[4:0];
        upper_found = 1'b1;
      end
    end
  end

  assign pick = upper_found ? pick_upper : pick_any;

  reg        found_valid;
  reg        found_done;
  reg        found_switch;
  wire [9:0] found_next;

  assign found_next = {pick, work_first[5*pick +: 5]};

  always @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= |work_any;
    end
  end

  always @(posedge clk) begin
    found_slot   <= found_next;
    found_done   <= work_kind[2*pick];
    found_switch <= work_kind[2*pick+1];
  end

  // ---------------------------------------------------------------------------
  // Search over the heads that leave for another bank
  // ---------------------------------------------------------------------------

  // These heads are searched apart, whether or not a grant is held, so that a
  // grant starts one at once. Slots are taken in 32 classes of equal low five
  // bits, in turn, so that neighbouring slots fall in different classes.
  // Within a class the lowest group wins, among the groups from the one after
  // the last start's group up. With no such head in any class the search
  // shows none for a cycle and takes every group again.
  reg  [4:0]        remote_start;
  wire [GROUPS-1:0] group_open;
  wire [31:0]       remote_class;
  reg  [31:0]       class_any;
  reg  [159:0]      class_group;

  genvar k;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : open
      assign group_open[g] = (g >= remote_start);
    end

    for (k = 0; k < 32; k = k + 1) begin : remote_slots
      wire [GROUPS-1:0] column;
      reg  [4:0]        first;

      for (g = 0; g < GROUPS; g = g + 1) begin : row
        assign column[g] = remote_padded[32*g + k] & group_open[g];
      end

      assign remote_class[k] = |column;

      always @* begin : search
        integer n;
        first = 5'd0;
        for (n = GROUPS - 1; n >= 0; n = n - 1) begin
          if (column[n]) begin
            first = n[4:0];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          class_any[k] <= 1'b0;
        end else begin
          class_any[k] <= remote_class[k];
        end
      end

      always @(posedge clk) begin
        class_group[5*k +: 5] <= first;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      remote_start <= 5'd0;
    end else if (remote_taken) begin
      remote_start <= first_slot[9:5] + 5'd1;
    end else if (!(|remote_class)) begin
      remote_start <= 5'd0;
    end
  end

  reg  [4:0] remote_rotate;
  reg  [4:0] class_upper;
  reg  [4:0] class_lowest;
  reg        class_upper_found;
  wire [4:0] class_pick;

  always @* begin : choose_class
    integer n;
    class_upper       = 5'd0;
    class_lowest      = 5'd0;
    class_upper_found = 1'b0;
    for (n = 31; n >= 0; n = n - 1) begin
      if (class_any[n]) begin
        class_lowest = n[4:0];
      end
      if (class_any[n] && n >= remote_rotate) begin
        class_upper       = n[4:0];
        class_upper_found = 1'b1;
      end
    end
  end

  assign class_pick = class_upper_found ? class_upper : class_lowest;

  reg        remote_valid;
  wire [9:0] remote_next;

  assign remote_next = {class_group[5*class_pick +: 5], class_pick};

  always @(posedge clk) begin
    if (rst) begin
      remote_valid <= 1'b0;
    end else begin
      remote_valid <= |class_any;
    end
  end

  always @(posedge clk) begin
    remote_slot <= remote_next;
  end

  // ---------------------------------------------------------------------------
  // Readiness of the search results
  // ---------------------------------------------------------------------------

  // The searches run two cycles behind the slot flops, so a slot that the
  // engine just handled is kept off their results until they see it. The
  // compares are made a cycle ahead, on the values the registers take.
  reg [9:0]  recent_slot;
  reg [1:0]  recent_age;
  reg        found_recent;
  reg        remote_recent;
  wire [9:0] recent_next;

  assign recent_next = first_valid ? first_slot : recent_slot;

  always @(posedge clk) begin
    found_recent  <= (found_next == recent_next);
    remote_recent <= (remote_next == recent_next);
  end

  always @(posedge clk) begin
    if (rst) begin
      recent_age <= 2'd0;
    end else if (first_valid) begin
      recent_age <= 2'd2;
    end else if (recent_age != 2'd0) begin
      recent_age <= recent_age - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (first_valid) begin
      recent_slot <= first_slot;
    end
  end

  // What a slot asks for only grows until the engine handles it, so a result
  // that is not recent still holds, and only the resource is checked again.
  wire found_release;
  wire found_local;
  wire found_notify;
  wire found_ready;
  wire remote_ready;

  assign found_release = found_done;
  assign found_local   = ~found_done & found_switch;
  assign found_notify  = ~found_done & ~found_switch;
  assign found_ready   = found_valid & ~((recent_age != 2'd0) & found_recent) & ((found_release & credit_ok) | (found_local & relink_ok) | found_notify);
  assign remote_ready  = remote_valid & ~((recent_age != 2'd0) & remote_recent) & grant_ok;

  // ---------------------------------------------------------------------------
  // First data stage: link word, release and departure
  // ---------------------------------------------------------------------------

  wire [31:0] macro_word;
  wire        own_held;
  wire        tail_held;
  wire [31:0] link_word;
  wire [9:0]  word_next;
  wire [11:0] word_desc;
  wire [7:0]  word_set;
  wire [1:0]  word_way;
  wire        act_release;
  wire        act_local;
  wire        act_remote;
  wire        act_notify;
  wire        forward_first;
  wire [9:0]  next_first;

  // A link write that lost its macro to an engine read is still in the
  // append unit's hold registers, so a word found there replaces the one read
  assign macro_word  = link_rdata[32*first_slot[1:0] +: 32];
  assign own_held    = hold_valid[0] & (hold_slot[9:0] == first_slot);
  assign tail_held   = hold_valid[1] & (hold_slot[19:10] == first_slot);
  assign link_word   = own_held ? hold_word[31:0] : (tail_held ? hold_word[63:32] : macro_word);
  assign word_next   = link_word[9:0];
  assign word_desc   = link_word[21:10];
  assign word_set    = link_word[29:22];
  assign word_way    = link_word[31:30];

  assign act_release = first_done;
  assign act_local   = ~first_done & first_switch & ~first_xbank;
  assign act_remote  = ~first_done & first_switch & first_xbank;
  assign act_notify  = ~first_done & ~first_switch;

  assign read_slot    = first_slot;
  assign engine_slot  = first_slot;
  assign depart_valid = first_valid & ~act_notify;
  assign depart_free  = ~act_local;
  assign notify_valid = first_valid & act_notify;

  // An append that links behind the slot in hand after its link word was read
  // hands over the new successor here, because the word read is stale.
  assign forward_first = append_link_valid & (append_link_tail == first_slot);
  assign next_first    = forward_first ? append_new_slot : word_next;

  // An ATOMIC entry committed as head gets its head event with the commit,
  // unless the engine sends one in the same cycle, and then its wait flop
  // is set for the engine instead. The commit event leaves in the same
  // cycle, so the core table never sees the head of a move before its slot.
  wire engine_notify;

  assign engine_notify   = first_valid & act_notify;
  assign commit_notified = commit_valid & commit_head & commit_atomic & ~engine_notify;

  // A DONE that waited for the engine is released as it leaves the wait
  // register, a cycle ahead of its D1, so that the busy engine adds no cycle
  // to its latency. The slot flops are read at first_slot, which holds the
  // waiting slot whenever the engine is idle, and the D1 of that slot then
  // sends no second release.
  wire release_early;
  wire release_now;

  assign release_early = late_go;
  assign release_now   = (first_valid & act_release & ~first_early) | release_early;

  always @(posedge clk) begin
    if (rst) begin
      rel_valid      <= 1'b0;
      evt_head_valid <= 1'b0;
    end else begin
      rel_valid      <= release_now;
      evt_head_valid <= engine_notify | commit_notified;
    end
  end

  always @(posedge clk) begin
    if (release_now) begin
      rel_desc    <= release_early ? late_desc : (first_mark ? first_mark_desc : word_desc);
      rel_slot    <= first_slot;
      rel_core    <= read_core;
      rel_ordered <= ~read_untagged;
    end
  end

  always @(posedge clk) begin
    if (engine_notify) begin
      evt_head_core <= read_core;
    end else if (commit_notified) begin
      evt_head_core <= commit_core;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      credits <= REL_CREDITS;
      grants  <= 2'd0;
    end else begin
      credits <= credits - {2'd0, release_now} + {2'd0, rel_credit};
      grants  <= grants + {1'b0, mo_gnt} - {1'b0, grant_use};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~act_notify;
    end
  end

  always @(posedge clk) begin
    second_slot       <= first_slot;
    second_next_valid <= read_next_valid | forward_first;
    second_next       <= next_first;
    second_core       <= read_core;
    second_untagged   <= read_untagged;
    second_desc       <= word_desc;
    second_set        <= word_set;
    second_way        <= word_way;
    second_local      <= act_local;
    second_remote     <= act_remote;
    second_overflow   <= overflow_valid & (overflow_head == first_slot);
    select_high       <= 32'd1 << next_first[9:5];
    select_low        <= 32'd1 << next_first[4:0];
  end

  // ---------------------------------------------------------------------------
  // Second data stage: successor, chain decision and flow updates
  // ---------------------------------------------------------------------------

  wire       forward_second;
  wire       next_valid_now;
  wire [9:0] successor;
  wire       mark_forward;
  wire       next_done;
  wire       next_local;
  wire       next_remote;
  wire       chain;

  assign forward_second = append_link_valid & (append_link_tail == second_slot);
  assign next_valid_now = second_next_valid | forward_second;
  assign successor      = forward_second ? append_new_slot : second_next;

  // A DONE arriving for the successor in this cycle joins the chain at once
  assign mark_forward   = mark_done & (mark_slot == second_next);
  assign next_done      = select_done | mark_forward;
  assign next_local     = ~next_done & select_switch & ~select_xbank;
  assign next_remote    = ~next_done & select_switch & select_xbank;

  assign chain = second_valid & second_next_valid & ~forward_second & ((next_done & credit_ok) | (next_local & relink_ok) | (next_remote & grant_ok));

  // The successor is marked head without waiting for the chain decision,
  // which settles late in the cycle. A chained successor leaves one cycle on.
  assign head_valid          = second_valid & next_valid_now;
  assign head_slot           = successor;

  assign clear_valid         = second_valid & ~next_valid_now & ~second_overflow & ~second_untagged;
  assign clear_set           = second_set;
  assign clear_way           = second_way;

  assign overflow_leave      = second_valid & second_overflow;
  assign overflow_group      = second_set[7:3];
  assign overflow_next_valid = second_valid & second_overflow & next_valid_now;
  assign overflow_next       = successor;
  assign overflow_empty      = second_valid & second_overflow & ~next_valid_now;

  assign switch_core = second_core;

  assign relink_push = second_valid & second_local;
  assign relink_slot = second_slot;
  assign relink_core = second_core;
  assign relink_desc = second_desc;
  assign relink_tag  = switch_tag;
  assign relink_set  = switch_set;
  assign relink_type = switch_type;

  always @(posedge clk) begin
    if (rst) begin
      mo_valid <= 1'b0;
    end else begin
      mo_valid <= second_valid & second_remote;
    end
  end

  always @(posedge clk) begin
    if (second_valid && second_remote) begin
      mo_tag  <= switch_tag;
      mo_set  <= switch_set;
      mo_type <= switch_type;
      mo_bank <= switch_bank;
      mo_core <= second_core;
      mo_desc <= second_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Address stage: fast path, chain or a new start
  // ---------------------------------------------------------------------------

  reg        held_valid;
  reg [9:0]  held_slot;
  reg        held_xbank;

  wire        engine_free;
  wire        mark_ok;
  wire        switch_ok;
  wire        switch_go;
  wire        held_ok;
  wire        held_go;
  wire [9:0]  fast_slot;
  wire [11:0] fast_desc;
  wire        fast_go;
  wire        chain_go;
  wire        grant_use;

  // A DONE mark whose slot is head goes at once, ahead of a chained
  // successor, which is then left as head for the work search. One that
  // finds the engine busy waits here, already known to be head, and goes
  // first when the engine is free. A DONE for a slot that is not head is
  // left to the chain and the search. A SWITCH mark whose slot is head goes
  // at once too when its grant or relink place is there, after a chain. One
  // that cannot is held here and goes ahead of later marks, and a further
  // one that cannot go is left to the searches. Searches see the same
  // grants and relink places, so they never take a held slot first. A move
  // out with a grant goes ahead of other work found by the search.
  assign engine_free = ~first_valid;
  assign mark_ok     = mark_done & mark_head & credit_ok;
  assign held_ok     = held_valid & (held_xbank ? grant_ok : relink_ok);
  assign switch_ok   = mark_switch & mark_head & (mark_xbank ? grant_ok : relink_ok);
  assign late_go     = engine_free & late_valid & credit_ok;
  assign fast_slot   = late_valid ? late_slot : mark_slot;
  assign fast_desc   = late_valid ? late_desc : mark_desc;

  assign fast_go   = late_go | (engine_free & ~late_valid & mark_ok);
  assign chain_go  = chain & ~fast_go;
  assign held_go   = engine_free & ~fast_go & ~chain & held_ok;
  assign switch_go = engine_free & ~fast_go & ~chain & ~held_ok & switch_ok;
  assign remote_go = engine_free & ~fast_go & ~chain & ~held_ok & ~switch_ok & remote_ready;
  assign found_go  = engine_free & ~fast_go & ~chain & ~held_ok & ~switch_ok & ~remote_ready & found_ready;
  assign grant_use = (chain_go & next_remote) | (held_go & held_xbank) | (switch_go & mark_xbank) | remote_go;

  // The chain decision settles late in the cycle, so it selects last
  assign link_chain      = chain;
  assign link_chain_slot = fast_go ? fast_slot : second_next;
  assign link_other      = fast_go | (engine_free & (held_ok | switch_ok | remote_ready | (found_ready & ~found_notify)));
  assign link_other_slot = fast_go ? fast_slot : (held_ok ? held_slot : (switch_ok ? mark_slot : (remote_ready ? remote_slot : found_slot)));

  always @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= fast_go | chain_go | held_go | switch_go | remote_go | found_go;
    end
  end

  // With no start, first_slot takes the waiting DONE's slot (or the slot of
  // a DONE that is about to wait), for the early release's read.
  wire [9:0] wait_slot;

  assign wait_slot = late_valid ? late_slot : mark_slot;

  always @(posedge clk) begin
    first_early <= late_go;
  end

  always @(posedge clk) begin
    if (fast_go) begin
      first_slot   <= fast_slot;
      first_done   <= 1'b1;
      first_switch <= 1'b0;
      first_xbank  <= 1'b0;
      first_mark   <= 1'b1;
    end else if (chain) begin
      first_slot   <= second_next;
      first_done   <= next_done;
      first_switch <= select_switch;
      first_xbank  <= select_xbank;
      first_mark   <= 1'b0;
    end else if (!engine_free) begin
      first_slot   <= wait_slot;
      first_done   <= 1'b0;
      first_switch <= 1'b0;
      first_xbank  <= 1'b0;
      first_mark   <= 1'b0;
    end else if (held_ok) begin
      first_slot   <= held_slot;
      first_done   <= 1'b0;
      first_switch <= 1'b1;
      first_xbank  <= held_xbank;
      first_mark   <= 1'b0;
    end else if (switch_ok) begin
      first_slot   <= mark_slot;
      first_done   <= 1'b0;
      first_switch <= 1'b1;
      first_xbank  <= mark_xbank;
      first_mark   <= 1'b0;
    end else if (remote_ready) begin
      first_slot   <= remote_slot;
      first_done   <= 1'b0;
      first_switch <= 1'b1;
      first_xbank  <= 1'b1;
      first_mark   <= 1'b0;
    end else begin
      first_slot   <= found_ready ? found_slot : wait_slot;
      first_done   <= found_done;
      first_switch <= found_switch;
      first_xbank  <= 1'b0;
      first_mark   <= 1'b0;
    end
  end

  always @(posedge clk) begin
    first_mark_desc <= fast_desc;
  end

  // A new mark takes the place of a waiting one that goes now, and is
  // otherwise left to the search
  always @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else if (late_valid) begin
      late_valid <= ~late_go | (mark_done & mark_head);
    end else begin
      late_valid <= mark_done & mark_head & ~fast_go;
    end
  end

  always @(posedge clk) begin
    if (!late_valid || late_go) begin
      late_slot <= mark_slot;
      late_desc <= mark_desc;
    end
  end

  // A SWITCH mark for a head that did not go takes a free hold place
  wire held_load;

  assign held_load = mark_switch & mark_head & ~switch_go & (~held_valid | held_go);

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid & ~held_go) | held_load;
    end
  end

  always @(posedge clk) begin
    if (held_load) begin
      held_slot  <= mark_slot;
      held_xbank <= mark_xbank;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      found_taken  <= 1'b0;
      remote_taken <= 1'b0;
    end else begin
      found_taken  <= found_go;
      remote_taken <= remote_go;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rotate <= 5'd0;
    end else if (found_go) begin
      rotate <= found_slot[9:5] + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      remote_rotate <= 5'd0;
    end else if (remote_go) begin
      remote_rotate <= remote_slot[4:0] + 5'd1;
    end
  end

endmodule
