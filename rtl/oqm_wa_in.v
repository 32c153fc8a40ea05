// =============================================================================
// oqm_wa_in.v  work-add queue, tag hash, opening and issue
// =============================================================================

module oqm_wa_in (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,

  input  wire         wa_valid,
  output reg          wa_ready,
  input  wire [127:0] wa_data,

  output wire         open_valid,
  output wire [31:0]  open_select,
  output wire [4:0]   open_core,
  output wire [1:0]   open_bank,
  output wire [31:0]  open_tag,
  output wire [1:0]   open_type,
  output wire         open_blocked,
  input  wire         open_accept,
  input  wire [3:0]   open_row,
  output wire         open_early,
  input  wire [31:0]  core_free,
  input  wire [31:0]  core_free_early,

  input  wire         idx_valid,
  input  wire [11:0]  idx,
  output wire         idx_pop,
  input  wire [1:0]   pair_room,

  output wire         issue_valid,
  output wire [3:0]   issue_row,
  output wire [11:0]  issue_idx,
  output wire [77:0]  issue_desc,
  input  wire         issue_room,

  input  wire [3:0]   add_credit,
  output reg  [3:0]   add_valid,
  output reg  [127:0] add_tag,
  output reg  [31:0]  add_set,
  output reg  [7:0]   add_type,
  output reg  [19:0]  add_core,
  output reg  [47:0]  add_desc,

  output reg          count_added,
  output reg          count_type_error
);

  // A word passes these states in the queue. FRESH: taken at the last edge;
  // at the head of an otherwise empty queue it tries an early opening.
  // DUE: its opening is evaluated in this cycle, aligned with a core request
  // of the same transfer edge. WAIT: its core was not free, so it opens once
  // it is at the head and the core is free. OPEN: the core holds its entry.
  localparam FRESH = 2'd0;
  localparam DUE   = 2'd1;
  localparam WAIT  = 2'd2;
  localparam OPEN  = 2'd3;

  // ---------------------------------------------------------------------------
  // Input queue of two words
  // ---------------------------------------------------------------------------

  // A word is stored with its hash and its core as a one-hot vector, so the
  // opening needs neither after the queue.
  localparam WORD = 159;

  wire [1:0]      arriving_bank;
  wire [7:0]      arriving_set;
  wire [1:0]      arriving_type;
  wire [31:0]     arriving_select;
  wire [WORD-1:0] arriving;

  oqm_tag_hash u_hash (
    .tag  (wa_data[109:78]),
    .bank (arriving_bank),
    .set  (arriving_set)
  );

  assign arriving_type   = (wa_data[111:110] == 2'd3) ? 2'd2 : wa_data[111:110];
  assign arriving_select = 32'd1 << wa_data[116:112];
  assign arriving        = {arriving_select, arriving_set, arriving_bank, wa_data[116:112], arriving_type, wa_data[109:0]};

  reg  [WORD-1:0] queue_head;
  reg  [WORD-1:0] queue_next;
  reg  [1:0]      queue_count;
  reg  [1:0]      head_state;
  reg  [1:0]      next_state;

  wire            push;
  wire            pop;
  wire [1:0]      count_after_pop;
  wire [1:0]      count_next;

  assign push            = wa_valid & wa_ready;
  assign pop             = issue_valid;
  assign count_after_pop = queue_count - {1'b0, pop};
  assign count_next      = count_after_pop + {1'b0, push};

  always @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  always @(posedge clk) begin
    if (rst_early) begin
      wa_ready <= 1'b0;
    end else if (rst) begin
      wa_ready <= 1'b1;
    end else begin
      wa_ready <= (count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      queue_head <= queue_next;
    end
    if (push && count_after_pop == 2'd0) begin
      queue_head <= arriving;
    end
    if (push && count_after_pop == 2'd1) begin
      queue_next <= arriving;
    end
  end

  // ---------------------------------------------------------------------------
  // Head and next fields
  // ---------------------------------------------------------------------------

  wire [77:0] head_desc;
  wire [31:0] head_tag;
  wire [1:0]  head_type;
  wire [4:0]  head_core;
  wire [1:0]  head_bank;
  wire [7:0]  head_set;
  wire [31:0] head_select;
  wire [31:0] next_tag;
  wire [1:0]  next_type;
  wire [4:0]  next_core;
  wire [1:0]  next_bank;
  wire [31:0] next_select;

  assign head_desc   = queue_head[77:0];
  assign head_tag    = queue_head[109:78];
  assign head_type   = queue_head[111:110];
  assign head_core   = queue_head[116:112];
  assign head_bank   = queue_head[118:117];
  assign head_set    = queue_head[126:119];
  assign head_select = queue_head[158:127];
  assign next_tag    = queue_next[109:78];
  assign next_type   = queue_next[111:110];
  assign next_core   = queue_next[116:112];
  assign next_bank   = queue_next[118:117];
  assign next_select = queue_next[158:127];

  // ---------------------------------------------------------------------------
  // Opening
  // ---------------------------------------------------------------------------

  // One opening a cycle. A word that is due goes first, and a waiting head
  // takes the cycles between. A due word behind a waiting word of the same
  // core must not take that core, because the older word owns it next.
  //
  // A fresh word at the head is alone in the queue, since a word behind it
  // came later, so nothing else is tried in its cycle. It opens early if its
  // core is free and has no request in the middle band or the port register;
  // the core table then sees no request of an earlier edge unapplied and no
  // request of the transfer edge, which keeps the order of the due opening.
  // A fresh word that does not open early becomes due as usual.
  wire head_present;
  wire next_present;
  wire head_fresh;
  wire head_due;
  wire next_due;
  wire head_late;
  wire open_head;

  assign head_present = (queue_count != 2'd0);
  assign next_present = (queue_count == 2'd2);
  assign head_fresh   = head_present & (head_state == FRESH);
  assign head_due     = head_present & (head_state == DUE);
  assign next_due     = next_present & (next_state == DUE);
  assign head_late    = head_present & (head_state == WAIT) & ~next_due;
  assign open_head    = head_fresh | head_due | head_late;

  assign open_valid   = head_fresh | head_due | next_due | head_late;
  assign open_early   = head_fresh;
  assign open_select  = open_head ? head_select : next_select;
  assign open_core    = open_head ? head_core : next_core;
  assign open_bank    = open_head ? head_bank : next_bank;
  assign open_tag     = open_head ? head_tag : next_tag;
  assign open_type    = open_head ? head_type : next_type;
  assign open_blocked = next_due & (head_state == WAIT) & (|(head_select & next_select));

  // States after this cycle's opening, before the queue moves
  reg [1:0] head_after;
  reg [1:0] next_after;

  always @* begin
    head_after = head_state;
    next_after = next_state;
    if (head_state == FRESH) begin
      head_after = DUE;
    end
    if (next_state == FRESH) begin
      next_after = DUE;
    end
    if (open_head) begin
      head_after = open_accept ? OPEN : (head_fresh ? DUE : WAIT);
    end
    if (next_due) begin
      next_after = open_accept ? OPEN : WAIT;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_state <= FRESH;
      next_state <= FRESH;
    end else begin
      if (pop) begin
        head_state <= next_after;
      end else begin
        head_state <= head_after;
      end
      next_state <= next_after;
      if (push && count_after_pop == 2'd0) begin
        head_state <= FRESH;
      end
      if (push && count_after_pop == 2'd1) begin
        next_state <= FRESH;
      end
    end
  end

  // Tracker row of each opened word
  reg  [3:0] head_row;
  reg  [3:0] next_row;
  wire [3:0] head_row_after;
  wire [3:0] next_row_after;

  assign head_row_after = (open_head && open_accept) ? open_row : head_row;
  assign next_row_after = (next_due && open_accept) ? open_row : next_row;

  always @(posedge clk) begin
    if (pop) begin
      head_row <= next_row_after;
    end else begin
      head_row <= head_row_after;
    end
    next_row <= next_row_after;
  end

  // ---------------------------------------------------------------------------
  // Add credits, two per bank
  // ---------------------------------------------------------------------------

  reg  [3:0] add_credit_seen;
  reg  [7:0] credit;
  wire [3:0] credit_left;
  wire [3:0] issue_to_bank;

  always @(posedge clk) begin
    if (rst) begin
      add_credit_seen <= 4'd0;
    end else begin
      add_credit_seen <= add_credit;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_credit
      assign credit_left[b]   = (credit[2*b +: 2] != 2'd0);
      assign issue_to_bank[b] = issue_valid & (head_bank == b);

      always @(posedge clk) begin
        if (rst) begin
          credit[2*b +: 2] <= 2'd2;
        end else begin
          credit[2*b +: 2] <= credit[2*b +: 2] - {1'b0, issue_to_bank[b]} + {1'b0, add_credit_seen[b]};
        end
      end

      always @(posedge clk) begin
        if (issue_to_bank[b]) begin
          add_tag[32*b +: 32]  <= head_tag;
          add_set[8*b +: 8]    <= head_set;
          add_type[2*b +: 2]   <= head_type;
          add_core[5*b +: 5]   <= head_core;
          add_desc[12*b +: 12] <= idx;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      add_valid <= 4'd0;
    end else begin
      add_valid <= issue_to_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // The head issues in the cycle it opens, so that a word spends two cycles
  // in the queue and the two places take two words in three cycles. Whether
  // the head opens is taken from the core table's free vector here, rather
  // than from open_accept, to keep the path short: an opening head is never
  // blocked, so the two agree.
  wire head_free;
  wire head_ready;

  assign head_free    = |(head_select & (head_fresh ? core_free_early : core_free));
  assign head_ready   = (head_state == OPEN) | (open_head & head_free);
  assign issue_valid  = head_present & head_ready & credit_left[head_bank] & idx_valid & pair_room[idx[0]] & issue_room & ~rst;
  assign issue_row    = (head_state == OPEN) ? head_row : open_row;
  assign idx_pop      = issue_valid;
  assign issue_idx    = idx;
  assign issue_desc   = head_desc;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      count_added      <= 1'b0;
      count_type_error <= 1'b0;
    end else begin
      count_added      <= push;
      count_type_error <= push & (wa_data[111:110] == 2'd3);
    end
  end

endmodule
