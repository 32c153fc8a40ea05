// =============================================================================
// add_tracker_tb.sv  add tracker rows, delivery and issue limit
// =============================================================================

`timescale 1ns/1ps

module add_tracker_tb;

  localparam real PERIOD = 0.8928;
  localparam int  ROWS   = 6;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  reg              open_valid   = 1'b0;
  reg  [4:0]       open_core    = 5'd0;
  reg  [1:0]       open_bank    = 2'd0;
  wire [3:0]       open_row;
  reg              issue_valid  = 1'b0;
  reg  [3:0]       issue_row    = 4'd0;
  reg  [11:0]      issue_idx    = 12'd0;
  wire             issue_room;
  reg  [ROWS-1:0]  done_set     = '0;
  reg  [31:0]      outbox_busy  = 32'd0;
  reg  [3:0]       commit_valid = 4'd0;
  reg  [19:0]      commit_core  = 20'd0;
  reg  [39:0]      commit_slot  = 40'd0;
  reg  [3:0]       commit_move  = 4'd0;
  wire [3:0]       event_valid;
  wire [19:0]      event_core;
  wire [39:0]      event_slot;
  wire [47:0]      event_desc;
  wire [3:0]       event_move;
  wire [ROWS-1:0]  mark_req;
  wire [2*ROWS-1:0]  mark_bank;
  wire [10*ROWS-1:0] mark_slot;
  wire [12*ROWS-1:0] mark_desc;
  wire [5*ROWS-1:0]  mark_core;
  reg  [ROWS-1:0]  mark_grant   = '0;

  oqm_add_tracker #(
    .ROWS (ROWS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .open_valid   (open_valid),
    .open_core    (open_core),
    .open_bank    (open_bank),
    .open_row     (open_row),
    .issue_valid  (issue_valid),
    .issue_row    (issue_row),
    .issue_idx    (issue_idx),
    .issue_room   (issue_room),
    .done_set     (done_set),
    .outbox_busy  (outbox_busy),
    .commit_valid (commit_valid),
    .commit_core  (commit_core),
    .commit_slot  (commit_slot),
    .commit_move  (commit_move),
    .event_valid  (event_valid),
    .event_core   (event_core),
    .event_slot   (event_slot),
    .event_desc   (event_desc),
    .event_move   (event_move),
    .mark_req     (mark_req),
    .mark_bank    (mark_bank),
    .mark_slot    (mark_slot),
    .mark_desc    (mark_desc),
    .mark_core    (mark_core),
    .mark_grant   (mark_grant)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("TRACK FAIL %0t: %s", $time, text);
  endtask

  // ===========================================================================
  // Events and DONE marks seen
  // ===========================================================================

  typedef struct {
    int bank;
    int core;
    int slot;
    int desc;
    bit move;
  } event_t;

  event_t events [$];
  int     marks_granted [$];
  bit     grant_marks = 1'b1;

  // Outputs come from flops, so they are read at the falling edge before the
  // drivers change the inputs. A DONE mark is granted as soon as it is seen.
  always @(negedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        if (event_valid[b]) begin
          event_t e;
          e.bank = b;
          e.core = event_core[5*b +: 5];
          e.slot = event_slot[10*b +: 10];
          e.desc = event_desc[12*b +: 12];
          e.move = event_move[b];
          events.push_back(e);
        end
      end
      mark_grant = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (mark_req[r] && grant_marks) begin
          mark_grant[r] = 1'b1;
          marks_granted.push_back(r);
        end
      end
      if (dut.issued_count > ROWS - 2) fail($sformatf("%0d rows issued", dut.issued_count));
    end
  end

  // ===========================================================================
  // Drivers, one cycle each from a falling edge
  // ===========================================================================

  task automatic tick();
    @(negedge clk);
    open_valid   = 1'b0;
    issue_valid  = 1'b0;
    done_set     = '0;
    commit_valid = 4'd0;
    commit_move  = 4'd0;
  endtask

  task automatic open_entry(input int core, input int bank, output int row);
    row        = open_row;
    open_valid = 1'b1;
    open_core  = 5'(core);
    open_bank  = 2'(bank);
    if (dut.row_valid[row]) fail($sformatf("opening offered row %0d, which is taken", row));
    tick();
  endtask

  task automatic issue_entry(input int row, input int desc);
    if (!issue_room) fail("issue attempted without room");
    issue_valid = 1'b1;
    issue_row   = 4'(row);
    issue_idx   = 12'(desc);
    tick();
  endtask

  task automatic commit(input int bank, input int core, input int slot, input bit move);
    commit_valid[bank]          = 1'b1;
    commit_move[bank]           = move;
    commit_core[5*bank +: 5]    = 5'(core);
    commit_slot[10*bank +: 10]  = 10'(slot);
    tick();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic expect_event(input int bank, input int core, input int slot, input int desc, input bit move, input string name);
    if (events.size() == 0) begin
      fail($sformatf("%s: no event", name));
    end else begin
      event_t e;
      e = events.pop_front();
      if (e.bank != bank || e.core != core || e.slot != slot || e.move != move || (!move && e.desc != desc)) begin
        fail($sformatf("%s: event bank %0d core %0d slot %0d desc %0d move %0d", name, e.bank, e.core, e.slot, e.desc, e.move));
      end
    end
  endtask

  task automatic expect_mark(input int row, input int bank, input int core, input int slot, input int desc, input string name);
    if (marks_granted.size() != 1 || marks_granted[0] != row) begin
      fail($sformatf("%s: %0d DONE marks granted, expected row %0d", name, marks_granted.size(), row));
    end else if (mark_bank[2*row +: 2] != bank || mark_core[5*row +: 5] != core || mark_slot[10*row +: 10] != slot
                 || mark_desc[12*row +: 12] != desc) begin
      fail($sformatf("%s: DONE mark of row %0d has wrong fields", name, row));
    end
    marks_granted.delete();
  endtask

  task automatic expect_empty(input string name);
    if (events.size() != 0) fail($sformatf("%s: %0d unexpected events", name, events.size()));
    if (marks_granted.size() != 0) fail($sformatf("%s: %0d unexpected DONE marks", name, marks_granted.size()));
    if (dut.row_valid != '0) fail($sformatf("%s: rows %b still taken", name, dut.row_valid));
    events.delete();
    marks_granted.delete();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  initial begin
    int a;
    int b;
    int rows [ROWS];
    int issued;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    tick();

    // Two cores in one bank, committed in the other order
    open_entry(1, 0, a);
    open_entry(2, 0, b);
    if (a == b) fail("two openings took one row");
    issue_entry(a, 100);
    issue_entry(b, 101);
    commit(0, 2, 7, 1'b0);
    commit(0, 1, 8, 1'b0);
    settle(4);
    expect_event(0, 2, 7, 101, 1'b0, "second core placed first");
    expect_event(0, 1, 8, 100, 1'b0, "first core placed second");
    expect_empty("two cores");

    // Two entries of one core in one bank: the first finished before it was
    // placed. The first commit belongs to the older row and becomes a DONE
    // mark, the second is the core's live entry.
    open_entry(3, 1, a);
    issue_entry(a, 200);
    done_set[a] = 1'b1;
    tick();
    open_entry(3, 1, b);
    issue_entry(b, 201);
    commit(1, 3, 30, 1'b0);
    settle(3);
    expect_mark(a, 1, 3, 30, 200, "DONE before placement");
    commit(1, 3, 31, 1'b0);
    settle(4);
    expect_event(1, 3, 31, 201, 1'b0, "live entry behind a finished one");
    expect_empty("one core twice");

    // A delivery waits while the core's DONE outbox is busy
    outbox_busy[4] = 1'b1;
    open_entry(4, 2, a);
    issue_entry(a, 300);
    commit(2, 4, 40, 1'b0);
    settle(6);
    if (events.size() != 0) fail("slot delivered while the DONE outbox was busy");
    outbox_busy[4] = 1'b0;
    settle(4);
    expect_event(2, 4, 40, 300, 1'b0, "held delivery");
    expect_empty("held delivery");

    // A DONE while the delivery waits turns the row into a DONE mark
    outbox_busy[5] = 1'b1;
    open_entry(5, 3, a);
    issue_entry(a, 400);
    commit(3, 5, 50, 1'b0);
    settle(3);
    done_set[a] = 1'b1;
    tick();
    settle(3);
    outbox_busy[5] = 1'b0;
    settle(4);
    expect_mark(a, 3, 5, 50, 400, "DONE of a held delivery");
    expect_empty("DONE of a held delivery");

    // A move commit of the bank takes the lane before a waiting delivery
    open_entry(6, 0, a);
    issue_entry(a, 500);
    commit(0, 6, 60, 1'b0);
    commit(0, 9, 61, 1'b1);
    settle(4);
    expect_event(0, 9, 61, 0, 1'b1, "move first");
    expect_event(0, 6, 60, 500, 1'b0, "delivery after the move");
    expect_empty("move and delivery");

    // A DONE in the cycle an on-time delivery is loaded, with a move commit
    // holding the lane in the next cycle: the slot never reaches the core
    // table, and the row sends its DONE mark
    open_entry(6, 1, a);
    issue_entry(a, 700);
    commit(1, 6, 70, 1'b0);
    done_set[a] = 1'b1;
    commit(1, 9, 71, 1'b1);
    settle(4);
    expect_event(1, 9, 71, 0, 1'b1, "move beside an on-time delivery");
    expect_mark(a, 1, 6, 70, 700, "DONE as an on-time delivery is loaded");
    expect_empty("DONE as an on-time delivery is loaded");

    // The same for a waiting row, loaded as its core's DONE outbox empties
    outbox_busy[7] = 1'b1;
    open_entry(7, 2, a);
    issue_entry(a, 800);
    commit(2, 7, 80, 1'b0);
    settle(3);
    outbox_busy[7] = 1'b0;
    done_set[a] = 1'b1;
    commit(2, 10, 81, 1'b1);
    settle(4);
    expect_event(2, 10, 81, 0, 1'b1, "move beside a waiting delivery");
    expect_mark(a, 2, 7, 80, 800, "DONE as a waiting delivery is loaded");
    expect_empty("DONE as a waiting delivery is loaded");

    // Every row taken: issue goes on back to back while there is room and
    // stops with ROWS-2 rows issued. Room is decided from the count of the
    // cycle before, so it comes back once two rows are freed.
    for (int k = 0; k < ROWS; k++) open_entry(7 + k, 1, rows[k]);
    issued = 0;
    for (int k = 0; k < 12; k++) begin
      if (issue_room && issued < ROWS) begin
        issue_valid = 1'b1;
        issue_row   = 4'(rows[issued]);
        issue_idx   = 12'(600 + issued);
        issued++;
      end
      tick();
    end
    $display("TRACK issue stopped after %0d issued rows of %0d", issued, ROWS);
    if (issued != ROWS - 2) fail($sformatf("%0d rows issued before issue stopped, expected %0d", issued, ROWS - 2));
    if (issue_room) fail("issue room with ROWS-2 rows issued");
    commit(1, 7, 70, 1'b0);
    settle(4);
    if (issue_room) fail("issue room with ROWS-3 rows issued");
    commit(1, 8, 71, 1'b0);
    settle(4);
    if (!issue_room) fail("no issue room after two rows were freed");
    expect_event(1, 7, 70, 600, 1'b0, "first of the full table");
    expect_event(1, 8, 71, 601, 1'b0, "second of the full table");

    settle(2);
    if (errors == 0) begin
      $display("TRACK PASS");
    end else begin
      $display("TRACK FAIL %0d errors", errors);
      $error("TRACK FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("TRACK FAIL watchdog");
    $error("TRACK FAIL");
    $finish;
  end

endmodule
