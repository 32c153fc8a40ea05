// =============================================================================
// oqm_add_tracker.v  work-adds opened and not yet placed by a bank
// =============================================================================

module oqm_add_tracker #(
  parameter ROWS = 12
) (
  input  wire               clk,
  input  wire               rst,

  input  wire               open_valid,
  input  wire [4:0]         open_core,
  input  wire [1:0]         open_bank,
  output wire [3:0]         open_row,

  input  wire               issue_valid,
  input  wire [3:0]         issue_row,
  input  wire [11:0]        issue_idx,
  output wire               issue_room,

  input  wire [ROWS-1:0]    done_set,
  input  wire [31:0]        outbox_busy,

  input  wire [3:0]         commit_valid,
  input  wire [19:0]        commit_core,
  input  wire [39:0]        commit_slot,
  input  wire [3:0]         commit_move,

  output wire [3:0]         event_valid,
  output wire [19:0]        event_core,
  output wire [39:0]        event_slot,
  output wire [47:0]        event_desc,
  output wire [3:0]         event_move,

  output wire [ROWS-1:0]    mark_req,
  output wire [2*ROWS-1:0]  mark_bank,
  output wire [10*ROWS-1:0] mark_slot,
  output wire [12*ROWS-1:0] mark_desc,
  output wire [5*ROWS-1:0]  mark_core,
  input  wire [ROWS-1:0]    mark_grant
);

  // A row is taken when its work-add opens, and freed when its slot reaches
  // the core table or, for an entry whose DONE came first, when its DONE
  // mark is granted. A word may issue in the cycle its row is taken. Rows
  // not yet issued belong to words in the two-place input queue, so at most
  // two exist. Issue waits unless fewer than ROWS-3 rows were issued in the
  // cycle before, and one word issues per cycle, so at most ROWS-2 rows are
  // ever issued. Every opening therefore
  // finds a free row and never waits. The wait on issue ends by itself: at
  // most two issued adds per bank wait for a free slot (the bank's add
  // credits), eight in all, and every other issued row leaves in bounded
  // time by a commit, a crossbar grant or an emptied DONE outbox.
  localparam ISSUE_LIMIT = ROWS - 2;

  // ===========================================================================
  // Bank commit events, registered at the boundary
  // ===========================================================================

  reg  [3:0]  seen_valid;
  reg  [19:0] seen_core;
  reg  [39:0] seen_slot;
  reg  [3:0]  seen_move;
  wire [3:0]  seen_add;
  wire [3:0]  seen_moved;

  always @(posedge clk) begin
    if (rst) begin
      seen_valid <= 4'd0;
    end else begin
      seen_valid <= commit_valid;
    end
  end

  always @(posedge clk) begin
    seen_core <= commit_core;
    seen_slot <= commit_slot;
    seen_move <= commit_move;
  end

  assign seen_add   = seen_valid & ~seen_move;
  assign seen_moved = seen_valid & seen_move;

  // ===========================================================================
  // Rows
  // ===========================================================================

  reg  [ROWS-1:0]      row_valid;
  reg  [ROWS-1:0]      row_issued;
  reg  [ROWS-1:0]      row_placed;
  reg  [ROWS-1:0]      row_finished;
  reg  [ROWS-1:0]      row_delivering;
  reg  [5*ROWS-1:0]    row_core;
  reg  [2*ROWS-1:0]    row_bank;
  reg  [12*ROWS-1:0]   row_desc;
  reg  [10*ROWS-1:0]   row_slot;

  // older[ROWS*s + r]: row s was opened before row r
  reg  [ROWS*ROWS-1:0] older;

  // ---------------------------------------------------------------------------
  // Free row for the next opening
  // ---------------------------------------------------------------------------

  wire [ROWS-1:0] free;
  wire [ROWS-1:0] first_free;
  reg  [3:0]      first_free_index;

  assign free       = ~row_valid;
  assign first_free = free & (~free + {{(ROWS-1){1'b0}}, 1'b1});

  always @* begin : encode_free
    integer r;
    first_free_index = 4'd0;
    for (r = 0; r < ROWS; r = r + 1) begin
      first_free_index = first_free_index | ({4{first_free[r]}} & r[3:0]);
    end
  end

  assign open_row = first_free_index;

  // ---------------------------------------------------------------------------
  // Issue limit
  // ---------------------------------------------------------------------------

  reg [4:0] issued_count;

  always @* begin : count_issued
    integer r;
    issued_count = 5'd0;
    for (r = 0; r < ROWS; r = r + 1) begin
      issued_count = issued_count + {4'd0, row_valid[r] & row_issued[r]};
    end
  end

  reg issue_room_q;

  always @(posedge clk) begin
    if (rst) begin
      issue_room_q <= 1'b1;
    end else begin
      issue_room_q <= (issued_count < ISSUE_LIMIT - 1);
    end
  end

  assign issue_room = issue_room_q;

  // ---------------------------------------------------------------------------
  // Outbox state of each row's core
  // ---------------------------------------------------------------------------

  wire [ROWS-1:0] row_busy;

  genvar r;
  generate
    for (r = 0; r < ROWS; r = r + 1) begin : busy_lookup
      assign row_busy[r] = outbox_busy[row_core[5*r +: 5]];
    end
  endgenerate

  // ===========================================================================
  // Placement and delivery, one lane per bank
  // ===========================================================================

  // One bank commits its adds in issue order, and a core's rows open in
  // queue order, so an add commit belongs to the oldest issued row of its
  // core and bank. A row that is not finished is the core's live entry, and
  // its slot goes to the core table through the lane's delivery register.
  // It waits while the core's DONE outbox still holds the DONE of an older
  // entry: the outbox is then empty whenever a live entry becomes known, and
  // only that entry's own DONE fills it again.
  wire [4*ROWS-1:0] placed_by_bank;
  wire [4*ROWS-1:0] shown_by_bank;
  wire [4*ROWS-1:0] loaded_by_bank;
  wire [4*ROWS-1:0] cancel_by_bank;

  genvar b;
  genvar s;
  genvar t;
  generate
    for (b = 0; b < 4; b = b + 1) begin : lane
      // Oldest issued row of the commit's core
      wire [ROWS-1:0] match;
      wire [ROWS-1:0] oldest;
      wire [ROWS-1:0] placed_here;

      for (s = 0; s < ROWS; s = s + 1) begin : row_match
        wire [ROWS-1:0] ahead;

        assign match[s] = row_valid[s] & row_issued[s] & ~row_placed[s]
                        & (row_bank[2*s +: 2] == b) & (row_core[5*s +: 5] == seen_core[5*b +: 5]);

        for (t = 0; t < ROWS; t = t + 1) begin : age
          assign ahead[t] = older[ROWS*t + s];
        end

        assign oldest[s] = match[s] & ~(|(match & ahead));
      end

      assign placed_here = seen_add[b] ? oldest : {ROWS{1'b0}};

      assign placed_by_bank[ROWS*b +: ROWS] = placed_here;

      // Delivery register
      reg             deliver_valid;
      reg             deliver_finished;
      reg  [ROWS-1:0] deliver_row;
      reg  [4:0]      deliver_core;
      reg  [9:0]      deliver_slot;
      reg  [11:0]     deliver_desc;
      wire            show;
      wire            cancel;
      wire            load_free;
      wire [ROWS-1:0] waiting;
      wire [ROWS-1:0] waiting_first;
      wire [ROWS-1:0] on_time;
      wire            take_waiting;
      wire            take_on_time;
      wire [ROWS-1:0] load_row;
      reg  [4:0]      load_core;
      reg  [9:0]      load_slot;
      reg  [11:0]     load_desc;

      // A move commit of the bank takes the lane first. A delivery whose row
      // gets its DONE while it waits is dropped, and the row sends a DONE
      // mark instead. A DONE of the load cycle is seen a cycle later, from
      // the row's finished flag, to keep done_set off the load path. The
      // slot can then still be shown in the cycle after the load, where the
      // core is at most opening its next entry and the opening takes
      // precedence in the core table. Any later show would reach that entry,
      // so a delivery held back by a move commit is dropped.
      assign show             = deliver_valid & ~seen_moved[b] & ~deliver_finished;
      assign cancel           = deliver_valid & deliver_finished;
      assign load_free        = ~deliver_valid | show | cancel;

      for (s = 0; s < ROWS; s = s + 1) begin : row_wait
        assign waiting[s] = row_valid[s] & row_placed[s] & ~row_finished[s] & ~row_delivering[s]
                          & (row_bank[2*s +: 2] == b) & ~row_busy[s];
      end

      assign waiting_first = waiting & (~waiting + {{(ROWS-1){1'b0}}, 1'b1});
      assign on_time       = placed_here & ~row_finished & {ROWS{~outbox_busy[seen_core[5*b +: 5]]}};
      assign take_waiting  = load_free & (|waiting);
      assign take_on_time  = load_free & ~(|waiting) & (|on_time);
      assign load_row      = take_waiting ? waiting_first : (take_on_time ? on_time : {ROWS{1'b0}});

      // The fields of both candidates are selected in parallel, ahead of
      // the choice between them
      reg [4:0]  waiting_core;
      reg [9:0]  waiting_slot;
      reg [11:0] waiting_desc;
      reg [11:0] on_time_desc;

      always @* begin : select_fields
        integer k;
        waiting_core = 5'd0;
        waiting_slot = 10'd0;
        waiting_desc = 12'd0;
        on_time_desc = 12'd0;
        for (k = 0; k < ROWS; k = k + 1) begin
          waiting_core = waiting_core | ({5{waiting_first[k]}} & row_core[5*k +: 5]);
          waiting_slot = waiting_slot | ({10{waiting_first[k]}} & row_slot[10*k +: 10]);
          waiting_desc = waiting_desc | ({12{waiting_first[k]}} & row_desc[12*k +: 12]);
          on_time_desc = on_time_desc | ({12{oldest[k]}} & row_desc[12*k +: 12]);
        end
      end

      always @* begin
        if (take_waiting) begin
          load_core = waiting_core;
          load_slot = waiting_slot;
          load_desc = waiting_desc;
        end else begin
          load_core = seen_core[5*b +: 5];
          load_slot = seen_slot[10*b +: 10];
          load_desc = on_time_desc;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          deliver_valid <= 1'b0;
        end else if (load_free) begin
          deliver_valid <= take_waiting | take_on_time;
        end
      end

      always @(posedge clk) begin
        if (load_free) begin
          deliver_finished <= 1'b0;
        end else begin
          deliver_finished <= deliver_finished | (|(deliver_row & row_finished)) | (|(deliver_row & done_set));
        end
      end

      always @(posedge clk) begin
        if (load_free) begin
          deliver_row  <= load_row;
          deliver_core <= load_core;
          deliver_slot <= load_slot;
          deliver_desc <= load_desc;
        end
      end

      assign shown_by_bank[ROWS*b +: ROWS]  = show ? deliver_row : {ROWS{1'b0}};
      assign cancel_by_bank[ROWS*b +: ROWS] = cancel ? deliver_row : {ROWS{1'b0}};
      assign loaded_by_bank[ROWS*b +: ROWS] = load_row;

      // Events to the core table
      assign event_valid[b]          = seen_moved[b] | show;
      assign event_move[b]           = seen_moved[b];
      assign event_core[5*b +: 5]    = seen_moved[b] ? seen_core[5*b +: 5] : deliver_core;
      assign event_slot[10*b +: 10]  = seen_moved[b] ? seen_slot[10*b +: 10] : deliver_slot;
      assign event_desc[12*b +: 12]  = deliver_desc;
    end
  endgenerate

  // ===========================================================================
  // Row updates
  // ===========================================================================

  // Every row still open is older than the one taken
  wire [ROWS-1:0] take_row;

  assign take_row = open_valid ? first_free : {ROWS{1'b0}};

  generate
    for (r = 0; r < ROWS; r = r + 1) begin : age_row
      for (s = 0; s < ROWS; s = s + 1) begin : age_column
        always @(posedge clk) begin
          if (take_row[s]) begin
            older[ROWS*r + s] <= row_valid[r];
          end else if (take_row[r]) begin
            older[ROWS*r + s] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  generate
    for (r = 0; r < ROWS; r = r + 1) begin : row
      wire       take;
      wire       issue_here;
      wire [3:0] placed_lanes;
      wire       placed;
      wire       shown;
      wire       loaded;
      wire       canceled;
      wire [9:0] placed_slot;

      assign take         = take_row[r];
      assign issue_here   = issue_valid & (issue_row == r);
      assign placed_lanes = {placed_by_bank[3*ROWS + r], placed_by_bank[2*ROWS + r], placed_by_bank[ROWS + r], placed_by_bank[r]};
      assign placed       = |placed_lanes;
      assign shown        = shown_by_bank[r] | shown_by_bank[ROWS + r] | shown_by_bank[2*ROWS + r] | shown_by_bank[3*ROWS + r];
      assign loaded       = loaded_by_bank[r] | loaded_by_bank[ROWS + r] | loaded_by_bank[2*ROWS + r] | loaded_by_bank[3*ROWS + r];
      assign canceled     = cancel_by_bank[r] | cancel_by_bank[ROWS + r] | cancel_by_bank[2*ROWS + r] | cancel_by_bank[3*ROWS + r];
      assign placed_slot  = ({10{placed_lanes[0]}} & seen_slot[9:0])
                          | ({10{placed_lanes[1]}} & seen_slot[19:10])
                          | ({10{placed_lanes[2]}} & seen_slot[29:20])
                          | ({10{placed_lanes[3]}} & seen_slot[39:30]);

      always @(posedge clk) begin
        if (rst) begin
          row_valid[r]      <= 1'b0;
          row_issued[r]     <= 1'b0;
          row_placed[r]     <= 1'b0;
          row_finished[r]   <= 1'b0;
          row_delivering[r] <= 1'b0;
        end else if (take) begin
          row_valid[r]      <= 1'b1;
          row_issued[r]     <= issue_here;
          row_placed[r]     <= 1'b0;
          row_finished[r]   <= 1'b0;
          row_delivering[r] <= 1'b0;
        end else begin
          if ((shown && !row_finished[r]) || mark_grant[r]) begin
            row_valid[r] <= 1'b0;
          end
          if (issue_here) begin
            row_issued[r] <= 1'b1;
          end
          if (placed) begin
            row_placed[r] <= 1'b1;
          end
          if (done_set[r]) begin
            row_finished[r] <= 1'b1;
          end
          if (loaded) begin
            row_delivering[r] <= 1'b1;
          end
          if (canceled || shown) begin
            row_delivering[r] <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (take) begin
          row_core[5*r +: 5] <= open_core;
          row_bank[2*r +: 2] <= open_bank;
        end
        if (issue_here) begin
          row_desc[12*r +: 12] <= issue_idx;
        end
        if (placed) begin
          row_slot[10*r +: 10] <= placed_slot;
        end
      end

      // DONE mark of an entry finished before it was placed
      assign mark_req[r]              = row_valid[r] & row_placed[r] & row_finished[r];
      assign mark_bank[2*r +: 2]      = row_bank[2*r +: 2];
      assign mark_slot[10*r +: 10]    = row_slot[10*r +: 10];
      assign mark_desc[12*r +: 12]    = row_desc[12*r +: 12];
      assign mark_core[5*r +: 5]      = row_core[5*r +: 5];
    end
  endgenerate

endmodule
