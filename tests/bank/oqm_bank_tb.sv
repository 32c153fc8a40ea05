// =============================================================================
// oqm_bank_tb.sv  self-checking testbench of one order-list bank
// =============================================================================

`timescale 1ns/1ps

module oqm_bank_tb;

  parameter int ENTRIES = 1024;

  localparam int NDESC   = 4096;
  localparam int NCORE   = 32;
  localparam int MAXTAG  = 256;
  localparam int UNTAG   = -1;

  localparam int OP_DONE   = 1;
  localparam int OP_SWITCH = 2;
  localparam int OP_RETYPE = 3;

  // Entry states
  localparam int E_FREE    = 0;
  localparam int E_PENDING = 1;
  localparam int E_IN      = 2;
  localparam int E_AWAY    = 3;

  // Core states
  localparam int C_IDLE   = 0;
  localparam int C_COMMIT = 1;
  localparam int C_HEAD   = 2;
  localparam int C_ACTIVE = 3;
  localparam int C_OUT    = 4;
  localparam int C_AWAY   = 5;

  // ---------------------------------------------------------------------------
  // Clock, reset and the bank
  // ---------------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    period_ns = 0.8928;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic        add_valid;
  logic [31:0] add_tag;
  logic [7:0]  add_set;
  logic [1:0]  add_type;
  logic [4:0]  add_core;
  logic [11:0] add_desc;
  logic        add_credit;
  logic        mark_valid;
  logic [1:0]  mark_op;
  logic [9:0]  mark_slot;
  logic [11:0] mark_desc;
  logic [4:0]  mark_core;
  logic [31:0] mark_tag;
  logic [7:0]  mark_set;
  logic [1:0]  mark_type;
  logic [1:0]  mark_bank;
  logic        mark_xbank;
  logic        mo_gnt;
  logic        mo_valid;
  logic [31:0] mo_tag;
  logic [7:0]  mo_set;
  logic [1:0]  mo_type;
  logic [1:0]  mo_bank;
  logic [4:0]  mo_core;
  logic [11:0] mo_desc;
  logic        mi_req;
  logic        mi_gnt;
  logic        mi_recall;
  logic        mi_return;
  logic        mi_valid;
  logic [31:0] mi_tag;
  logic [7:0]  mi_set;
  logic [1:0]  mi_type;
  logic [4:0]  mi_core;
  logic [11:0] mi_desc;
  logic        rel_valid;
  logic [11:0] rel_desc;
  logic [9:0]  rel_slot;
  logic [4:0]  rel_core;
  logic        rel_ordered;
  logic        rel_credit;
  logic        evt_commit_valid;
  logic [4:0]  evt_commit_core;
  logic [9:0]  evt_commit_slot;
  logic        evt_commit_move;
  logic        evt_head_valid;
  logic [4:0]  evt_head_core;
  logic [10:0] stat_free;
  logic [10:0] stat_ovf;
  logic [5:0]  scan_out;
  logic [1:0]  hash_bank;
  logic [7:0]  hash_set;

  oqm_bank #(
    .ENTRIES_PER_BANK (ENTRIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (6'd0),
    .scan_out         (scan_out),
    .add_valid        (add_valid),
    .add_tag          (add_tag),
    .add_set          (add_set),
    .add_type         (add_type),
    .add_core         (add_core),
    .add_desc         (add_desc),
    .add_credit       (add_credit),
    .mark_valid       (mark_valid),
    .mark_op          (mark_op),
    .mark_slot        (mark_slot),
    .mark_desc        (mark_desc),
    .mark_core        (mark_core),
    .mark_tag         (mark_tag),
    .mark_set         (mark_set),
    .mark_type        (mark_type),
    .mark_bank        (mark_bank),
    .mark_xbank       (mark_xbank),
    .mo_gnt           (mo_gnt),
    .mo_valid         (mo_valid),
    .mo_tag           (mo_tag),
    .mo_set           (mo_set),
    .mo_type          (mo_type),
    .mo_bank          (mo_bank),
    .mo_core          (mo_core),
    .mo_desc          (mo_desc),
    .mi_req           (mi_req),
    .mi_gnt           (mi_gnt),
    .mi_recall        (mi_recall),
    .mi_return        (mi_return),
    .mi_valid         (mi_valid),
    .mi_tag           (mi_tag),
    .mi_set           (mi_set),
    .mi_type          (mi_type),
    .mi_core          (mi_core),
    .mi_desc          (mi_desc),
    .rel_valid        (rel_valid),
    .rel_desc         (rel_desc),
    .rel_slot         (rel_slot),
    .rel_core         (rel_core),
    .rel_ordered      (rel_ordered),
    .rel_credit       (rel_credit),
    .evt_commit_valid (evt_commit_valid),
    .evt_commit_core  (evt_commit_core),
    .evt_commit_slot  (evt_commit_slot),
    .evt_commit_move  (evt_commit_move),
    .evt_head_valid   (evt_head_valid),
    .evt_head_core    (evt_head_core),
    .stat_free        (stat_free),
    .stat_ovf         (stat_ovf)
  );

  // The add set comes from the hash unit that the top uses
  oqm_tag_hash u_hash (
    .tag  (add_tag),
    .bank (hash_bank),
    .set  (hash_set)
  );

  assign add_set = hash_set;

  // ---------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------

  int        entry_state   [NDESC];
  int        entry_tag     [NDESC];
  bit [31:0] entry_tag_value  [NDESC];
  int        entry_type    [NDESC];
  int        entry_core    [NDESC];
  int        entry_slot    [NDESC];
  bit        entry_done    [NDESC];
  int        entry_switch  [NDESC];
  int        entry_new_tag [NDESC];
  bit [31:0] entry_new_value [NDESC];
  int        entry_new_type[NDESC];
  int        entry_new_bank[NDESC];
  bit        entry_wait    [NDESC];
  bit        entry_in_flow [NDESC];
  bit        entry_move    [NDESC];

  int        core_state [NCORE];
  int        core_desc  [NCORE];
  int        core_timer [NCORE];

  int        slot_owner [1024];
  int        flow_queue [MAXTAG][$];
  int        free_descs [$];
  int        add_order [$];
  int        move_order [$];

  bit [31:0] tag_value [MAXTAG];
  int        tag_total;

  int        errors;
  bit        in_reset;
  int        live_entries;

  // Statistics
  int count_added;
  int count_released;
  int count_moved_out;
  int count_moved_in;
  int count_relinked;
  int count_heads;
  int count_chained;
  int count_fast;
  int count_grants;
  int count_returns;
  int max_ovf;

  // ---------------------------------------------------------------------------
  // Utility functions
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] set_of(input bit [31:0] tag);
    bit [9:0] h;
    h = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
    return h[9:2];
  endfunction

  function automatic bit [31:0] make_tag(input int set, input int bank);
    bit [31:0] t;
    bit [9:0]  want;
    t    = $urandom;
    want = {set[7:0], bank[1:0]};
    t[9:0]     = want ^ t[19:10] ^ t[29:20] ^ {8'd0, t[31:30]};
    return t;
  endfunction

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  function automatic int random_pick(input int n);
    return (n <= 1) ? 0 : int'($urandom_range(n - 1, 0));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic bit is_tagged(input int type_code);
    return type_code < 2;
  endfunction

  // Entries with a switch to another bank that have not left yet
  function automatic int remote_candidates();
    int n;
    n = 0;
    for (int d = 0; d < NDESC; d++) begin
      if (entry_state[d] == E_IN && entry_switch[d] == 2) begin
        n++;
      end
    end
    return n;
  endfunction

  // Builds the tag pool over the sets that a test chooses, all in bank 0
  task automatic build_tags(input int sets, input int per_set, input int first_set, input int set_step);
    tag_total = 0;
    for (int s = 0; s < sets; s++) begin
      for (int k = 0; k < per_set; k++) begin
        tag_value[tag_total] = make_tag((first_set + s * set_step) % 256, 0);
        tag_total++;
      end
    end
  endtask

  task automatic model_reset();
    for (int d = 0; d < NDESC; d++) begin
      entry_state[d]   = E_FREE;
      entry_in_flow[d] = 1'b0;
      entry_wait[d]    = 1'b0;
      entry_switch[d]  = 0;
      entry_done[d]    = 1'b0;
    end
    for (int c = 0; c < NCORE; c++) begin
      core_state[c] = C_IDLE;
      core_desc[c]  = -1;
      core_timer[c] = 0;
    end
    for (int s = 0; s < 1024; s++) begin
      slot_owner[s] = -1;
    end
    for (int t = 0; t < MAXTAG; t++) begin
      flow_queue[t].delete();
    end
    free_descs.delete();
    for (int d = 0; d < NDESC; d++) begin
      free_descs.push_back(d);
    end
    free_descs.shuffle();
    add_order.delete();
    move_order.delete();
    live_entries = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Ordering checks
  // ---------------------------------------------------------------------------

  // Entries ahead of d in its flow must have left already. One with a local
  // switch pending may have left by a relink whose commit is not out yet.
  task automatic pass_ahead(input int d, input string what);
    int t;
    int f;
    t = entry_tag[d];
    while (flow_queue[t].size() > 0 && flow_queue[t][0] != d) begin
      f = flow_queue[t][0];
      if (entry_switch[f] == 1 && entry_state[f] == E_IN) begin
        entry_in_flow[f] = 1'b0;
        void'(flow_queue[t].pop_front());
      end else begin
        fail($sformatf("%s of desc %0d passes desc %0d of tag %0d (switch %0d done %0d)", what, d, f, t, entry_switch[f], entry_done[f]));
        void'(flow_queue[t].pop_front());
        entry_in_flow[f] = 1'b0;
      end
    end
  endtask

  task automatic leave_flow(input int d, input string what);
    if (entry_tag[d] == UNTAG) begin
      return;
    end
    if (!entry_in_flow[d]) begin
      fail($sformatf("%s of desc %0d that is no longer in its flow", what, d));
      return;
    end
    pass_ahead(d, what);
    if (flow_queue[entry_tag[d]].size() == 0 || flow_queue[entry_tag[d]][0] != d) begin
      fail($sformatf("%s of desc %0d not found at the head of tag %0d", what, d, entry_tag[d]));
      return;
    end
    void'(flow_queue[entry_tag[d]].pop_front());
    entry_in_flow[d] = 1'b0;
  endtask

  task automatic free_desc(input int d);
    if (entry_slot[d] >= 0 && slot_owner[entry_slot[d]] == d) begin
      slot_owner[entry_slot[d]] = -1;
    end
    entry_slot[d] = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Request queues filled by the tests
  // ---------------------------------------------------------------------------

  int add_queue [$];
  int mark_queue_desc [$];
  int mark_queue_op [$];
  int pool_queue [$];

  int add_credits;
  int release_timer [4];
  int release_delay_max;
  int grant_delay_base;
  int grant_delay_max;
  int grant_due [$];
  int grants_held;
  int grants_out;
  int move_credits;
  bit recall_seen;
  int add_gap;
  int mark_gap;
  bit pool_hold;
  bit pool_quiet;

  // Creates an entry for core c and queues its work-add
  function automatic int new_add(input int c, input int t, input int type_code);
    int d;
    if (free_descs.size() == 0) begin
      return -1;
    end
    d               = free_descs.pop_front();
    entry_state[d]      = E_PENDING;
    entry_tag[d]        = is_tagged(type_code) ? t : UNTAG;
    entry_tag_value[d]     = (t >= 0) ? tag_value[t] : $urandom;
    entry_type[d]       = type_code;
    entry_core[d]       = c;
    entry_slot[d]       = -1;
    entry_done[d]       = 1'b0;
    entry_switch[d]     = 0;
    entry_wait[d]       = 1'b0;
    entry_in_flow[d]    = 1'b0;
    entry_move[d]       = 1'b0;
    core_state[c]      = C_COMMIT;
    core_desc[c]       = d;
    live_entries++;
    add_queue.push_back(d);
    return d;
  endfunction

  // An entry that arrives from another bank by a switch
  function automatic int new_move_in(input int c, input int d_in, input int t, input int type_code);
    int d;
    if (d_in < 0) begin
      if (free_descs.size() == 0) begin
        return -1;
      end
      d = free_descs.pop_front();
      live_entries++;
    end else begin
      d = d_in;
    end
    entry_state[d]   = E_PENDING;
    entry_tag[d]     = is_tagged(type_code) ? t : UNTAG;
    entry_tag_value[d]  = (t >= 0) ? tag_value[t] : $urandom;
    entry_type[d]    = type_code;
    entry_core[d]    = c;
    entry_slot[d]    = -1;
    entry_done[d]    = 1'b0;
    entry_switch[d]  = 0;
    entry_wait[d]    = 1'b0;
    entry_in_flow[d] = 1'b0;
    entry_move[d]    = 1'b1;
    core_state[c]   = C_COMMIT;
    core_desc[c]    = d;
    pool_queue.push_back(d);
    return d;
  endfunction

  task automatic queue_done(input int c);
    int d;
    d          = core_desc[c];
    core_state[c] = C_IDLE;
    core_desc[c]  = -1;
    mark_queue_desc.push_back(d);
    mark_queue_op.push_back(OP_DONE);
  endtask

  // Local switch to tag index t (UNTAG for no tag) and a type
  task automatic queue_local_switch(input int c, input int t, input int type_code);
    int d;
    d             = core_desc[c];
    entry_new_tag[d]  = is_tagged(type_code) ? t : UNTAG;
    entry_new_value[d]  = (t >= 0) ? tag_value[t] : $urandom;
    entry_new_type[d] = type_code;
    entry_new_bank[d] = 0;
    core_state[c]    = C_COMMIT;
    mark_queue_desc.push_back(d);
    mark_queue_op.push_back(OP_SWITCH + 8);
  endtask

  task automatic queue_remote_switch(input int c);
    int d;
    d             = core_desc[c];
    entry_new_tag[d]  = UNTAG;
    entry_new_bank[d] = 1 + random_pick(3);
    entry_new_value[d]  = make_tag(random_pick(256), entry_new_bank[d]);
    entry_new_type[d] = random_pick(2);
    core_state[c]    = C_OUT;
    mark_queue_desc.push_back(d);
    mark_queue_op.push_back(OP_SWITCH + 16);
    ask_place();
  endtask

  // The core table asks the pool for a place with every switch to another
  // bank, and the pool answers each request with one grant, in order
  task automatic ask_place();
    int due;
    due = cycle + grant_delay_base + random_pick(grant_delay_max);
    if (grant_due.size() > 0 && due <= grant_due[$]) begin
      due = grant_due[$] + 1;
    end
    grant_due.push_back(due);
  endtask

  task automatic queue_retype(input int c);
    int d;
    d          = core_desc[c];
    core_state[c] = C_HEAD;
    mark_queue_desc.push_back(d);
    mark_queue_op.push_back(OP_RETYPE);
  endtask

  // ---------------------------------------------------------------------------
  // Port driver, on the falling edge
  // ---------------------------------------------------------------------------

  int mark_sent_cycle [NDESC];

  always @(negedge clk) begin : drive
    add_valid  = 1'b0;
    mark_valid = 1'b0;
    mo_gnt     = 1'b0;
    mi_valid   = 1'b0;
    mi_return  = 1'b0;
    rel_credit = 1'b0;

    if (in_reset && !rst_n) begin
      // Any value may stand on the ports while the bank is in reset
      add_valid  = chance(50);
      add_tag    = $urandom;
      add_type   = $urandom;
      add_core   = $urandom;
      add_desc   = $urandom;
      mark_valid = chance(50);
      mark_op    = $urandom;
      mark_slot  = $urandom;
      mark_desc  = $urandom;
      mark_core  = $urandom;
      mark_tag   = $urandom;
      mark_set   = $urandom;
      mark_type  = $urandom;
      mark_bank  = $urandom;
      mark_xbank = $urandom;
      mo_gnt     = chance(50);
      mi_req     = chance(50);
      mi_return  = chance(50);
      mi_valid   = chance(50);
      rel_credit = chance(50);
    end else if (in_reset) begin
      mi_req = 1'b0;
    end else begin
      // Release places come back after a delay
      for (int k = 0; k < 4; k++) begin
        if (release_timer[k] > 1) begin
          release_timer[k]--;
        end else if (release_timer[k] == 1 && !rel_credit) begin
          release_timer[k] = 0;
          rel_credit   = 1'b1;
        end
      end

      // Grants come in order, at most three given and not yet used
      if (grant_due.size() > 0 && grant_due[0] <= cycle && grants_out < 3) begin
        void'(grant_due.pop_front());
        mo_gnt = 1'b1;
        grants_out++;
        grants_held++;
        count_grants++;
      end

      // mi_req asks for slot credits while the pool holds more entries for
      // the bank than credits, the oldest waiting entry goes on each credit,
      // and an unused credit goes back on a recall
      mi_req = (pool_queue.size() > move_credits) & ~pool_quiet;
      if (recall_seen && move_credits > 0 && pool_queue.size() == 0) begin
        mi_return = 1'b1;
        move_credits--;
        count_returns++;
      end
      recall_seen = 1'b0;
      if (move_credits > 0 && pool_queue.size() > 0 && !pool_hold) begin
        int d;
        d        = pool_queue.pop_front();
        mi_valid = 1'b1;
        mi_tag   = entry_tag_value[d];
        mi_set   = set_of(entry_tag_value[d]);
        mi_type  = entry_type[d];
        mi_core  = entry_core[d];
        mi_desc  = d;
        move_credits--;
        move_order.push_back(d);
      end

      // Work-adds on credit
      if (add_credits > 0 && add_queue.size() > 0 && !chance(add_gap)) begin
        int d;
        d         = add_queue.pop_front();
        add_valid = 1'b1;
        add_tag   = entry_tag_value[d];
        add_type  = entry_type[d];
        add_core  = entry_core[d];
        add_desc  = d;
        add_credits--;
        add_order.push_back(d);
      end

      // Marks, one a cycle
      if (mark_queue_desc.size() > 0 && !chance(mark_gap)) begin
        int d;
        int op;
        d          = mark_queue_desc.pop_front();
        op         = mark_queue_op.pop_front();
        mark_valid = 1'b1;
        mark_slot  = entry_slot[d];
        mark_desc  = d;
        mark_core  = entry_core[d];
        mark_tag   = $urandom;
        mark_set   = $urandom;
        mark_type  = $urandom;
        mark_bank  = $urandom;
        mark_xbank = $urandom;
        mark_sent_cycle[d] = cycle;
        if (op == OP_DONE) begin
          mark_op   = OP_DONE;
          entry_done[d] = 1'b1;
        end else if (op == OP_RETYPE) begin
          mark_op   = OP_RETYPE;
          mark_type = 2'd1;
          entry_type[d] = 1;
          entry_wait[d] = 1'b1;
        end else begin
          mark_op    = OP_SWITCH;
          mark_tag   = entry_new_value[d];
          mark_set   = set_of(entry_new_value[d]);
          mark_type  = entry_new_type[d];
          mark_bank  = entry_new_bank[d];
          mark_xbank = (op == OP_SWITCH + 16);
          entry_switch[d] = (op == OP_SWITCH + 16) ? 2 : 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks, on the rising edge
  // ---------------------------------------------------------------------------

  int last_release_cycle;
  int away_cycle;
  int relink_cycle;
  int reset_age;
  int release_cycle [NDESC];

  always @(posedge clk) begin : observe
    cycle++;

    // Outputs settle two cycles after rst_n falls, through the reset register,
    // and are watched again from the edge at which rst_n is seen high
    reset_age = !rst_n ? reset_age + 1 : 0;
    if (reset_age > 3 && (rel_valid || mo_valid || evt_commit_valid || evt_head_valid || mi_gnt || add_credit || mi_recall)) begin
      fail("bank output valid while in reset");
    end

    if (rst_n) begin
      if ($isunknown({rel_valid, mi_recall, mo_valid, mi_gnt, add_credit, evt_commit_valid, evt_head_valid, stat_free, stat_ovf, scan_out})) begin
        fail("a control output or status is unknown after reset");
      end
      if ((rel_valid && $isunknown({rel_desc, rel_slot, rel_core, rel_ordered})) ||
          (mo_valid && $isunknown({mo_tag, mo_set, mo_type, mo_bank, mo_core, mo_desc})) ||
          (evt_commit_valid && $isunknown({evt_commit_core, evt_commit_slot, evt_commit_move})) ||
          (evt_head_valid && $isunknown(evt_head_core))) begin
        fail("an output word is unknown while its valid is high");
      end

      if (add_valid && hash_set != set_of(add_tag)) begin
        fail("hash unit disagrees with the hash of the specification");
      end

      if (scan_out != 6'd0) begin
        fail("scan outputs not held low");
      end

      // Moves out
      if (mo_valid) begin
        int d;
        d = mo_desc;
        if (grants_held == 0) begin
          fail($sformatf("move out of desc %0d without a granted place", d));
        end else begin
          grants_held--;
          grants_out--;
        end
        if (entry_state[d] != E_IN || entry_switch[d] != 2) begin
          fail($sformatf("move out of desc %0d in state %0d switch %0d", d, entry_state[d], entry_switch[d]));
        end else begin
          if (mo_core != entry_core[d] || mo_tag != entry_new_value[d] || mo_set != set_of(entry_new_value[d]) || mo_type != entry_new_type[d] || mo_bank != entry_new_bank[d]) begin
            fail($sformatf("move out of desc %0d has wrong fields", d));
          end
          leave_flow(d, "move out");
          free_desc(d);
          entry_state[d]  = E_AWAY;
          entry_switch[d] = 0;
          away_cycle      = cycle;
          core_state[entry_core[d]] = C_AWAY;
          core_timer[entry_core[d]] = 5 + random_pick(40);
          count_moved_out++;
        end
      end

      // Releases
      if (rel_valid) begin
        int d;
        int k;
        d = rel_desc;
        if (entry_state[d] != E_IN) begin
          fail($sformatf("release of desc %0d in state %0d", d, entry_state[d]));
        end else begin
          if (!entry_done[d]) begin
            fail($sformatf("release of desc %0d that is not done", d));
          end
          if (entry_switch[d] != 0) begin
            fail($sformatf("release of desc %0d with a switch pending", d));
          end
          if (entry_wait[d]) begin
            fail($sformatf("release of desc %0d still owed a head event", d));
          end
          if (rel_slot != entry_slot[d] || rel_core != entry_core[d]) begin
            fail($sformatf("release of desc %0d: slot %0d core %0d, expected %0d %0d", d, rel_slot, rel_core, entry_slot[d], entry_core[d]));
          end
          if (rel_ordered != is_tagged(entry_type[d])) begin
            fail($sformatf("release of desc %0d: ordered bit %0d for type %0d", d, rel_ordered, entry_type[d]));
          end
          leave_flow(d, "release");
          free_desc(d);
          entry_state[d] = E_FREE;
          free_descs.push_back(d);
          live_entries--;
          count_released++;
          if (cycle - last_release_cycle == 2) begin
            count_chained++;
          end
          last_release_cycle = cycle;
          release_cycle[d]   = cycle;
          if (cycle - mark_sent_cycle[d] == 4) begin
            count_fast++;
          end
        end
        k = 0;
        while (k < 4 && release_timer[k] != 0) begin
          k++;
        end
        if (k == 4) begin
          fail("more than four releases outstanding");
        end else begin
          release_timer[k] = 1 + random_pick(release_delay_max);
        end
      end

      // Commits of adds, moves in and relinks
      if (evt_commit_valid) begin
        int c;
        int d;
        c = evt_commit_core;
        d = core_desc[c];
        if (core_state[c] != C_COMMIT || d < 0) begin
          fail($sformatf("commit for core %0d in state %0d", c, core_state[c]));
        end else if (entry_state[d] == E_PENDING) begin
          if (evt_commit_move != entry_move[d]) begin
            fail($sformatf("commit of desc %0d has move flag %0d", d, evt_commit_move));
          end
          if (entry_move[d]) begin
            if (move_order.size() == 0 || move_order[0] != d) begin
              fail($sformatf("move-in of desc %0d committed out of order", d));
            end else begin
              void'(move_order.pop_front());
            end
            count_moved_in++;
          end else begin
            if (add_order.size() == 0 || add_order[0] != d) begin
              fail($sformatf("add of desc %0d committed out of order", d));
            end else begin
              void'(add_order.pop_front());
            end
            count_added++;
          end
          if (evt_commit_slot >= ENTRIES || slot_owner[evt_commit_slot] != -1) begin
            fail($sformatf("desc %0d committed to slot %0d held by %0d", d, evt_commit_slot, slot_owner[evt_commit_slot]));
          end
          slot_owner[evt_commit_slot] = d;
          entry_slot[d]  = evt_commit_slot;
          entry_state[d] = E_IN;
          if (entry_tag[d] != UNTAG) begin
            flow_queue[entry_tag[d]].push_back(d);
            entry_in_flow[d] = 1'b1;
          end
          entry_wait[d]  = (entry_type[d] == 1);
          core_state[c] = entry_wait[d] ? C_HEAD : C_ACTIVE;
        end else if (entry_state[d] == E_IN && entry_switch[d] == 1) begin
          if (!evt_commit_move || evt_commit_slot != entry_slot[d]) begin
            fail($sformatf("relink commit of desc %0d: move %0d slot %0d", d, evt_commit_move, evt_commit_slot));
          end
          if (entry_in_flow[d]) begin
            leave_flow(d, "relink");
          end
          entry_tag[d]    = entry_new_tag[d];
          entry_tag_value[d] = entry_new_value[d];
          entry_type[d]   = entry_new_type[d];
          entry_switch[d] = 0;
          if (entry_tag[d] != UNTAG) begin
            flow_queue[entry_tag[d]].push_back(d);
            entry_in_flow[d] = 1'b1;
          end
          entry_wait[d]  = (entry_type[d] == 1);
          core_state[c] = entry_wait[d] ? C_HEAD : C_ACTIVE;
          relink_cycle  = cycle;
          count_relinked++;
        end else begin
          fail($sformatf("commit for core %0d whose desc %0d is in state %0d", c, d, entry_state[d]));
        end
      end

      // Head events of ATOMIC entries
      if (evt_head_valid) begin
        int c;
        int d;
        c = evt_head_core;
        d = core_desc[c];
        if (core_state[c] != C_HEAD || d < 0 || !entry_wait[d]) begin
          fail($sformatf("head event for core %0d in state %0d", c, core_state[c]));
        end else if (entry_tag[d] == UNTAG || !entry_in_flow[d]) begin
          fail($sformatf("head event for desc %0d outside a flow", d));
        end else begin
          pass_ahead(d, "head event");
          entry_wait[d]  = 1'b0;
          core_state[c] = C_ACTIVE;
          count_heads++;
        end
      end

      if (mi_gnt) begin
        move_credits++;
        if (move_credits > 2) begin
          fail("more than two slots granted for moves in");
        end
      end

      if (add_credit) begin
        add_credits++;
        if (add_credits > 2) begin
          fail("add credit beyond the two places of the add queue");
        end
      end

      if (mi_recall) begin
        recall_seen = 1'b1;
      end

      if (stat_ovf > max_ovf) begin
        max_ovf = stat_ovf;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  int add_percent;
  int mark_percent;
  int done_weight;
  int local_weight;
  int remote_weight;
  int retype_weight;
  int atomic_percent;
  int untagged_percent;
  int move_in_percent;
  int return_percent;
  bit traffic_on;

  function automatic int random_type();
    int r;
    r = random_pick(100);
    if (r < untagged_percent) begin
      return chance(20) ? 3 : 2;
    end
    if (r < untagged_percent + atomic_percent) begin
      return 1;
    end
    return 0;
  endfunction

  // A core in the given state, searched from a random start
  function automatic int find_core(input int state);
    int first;
    first = random_pick(NCORE);
    for (int k = 0; k < NCORE; k++) begin
      if (core_state[(first + k) % NCORE] == state) begin
        return (first + k) % NCORE;
      end
    end
    return -1;
  endfunction

  task automatic random_step();
    int c;
    int d;
    int r;
    int t;
    int type_code;

    // A new work-add or an entry switched in from another bank
    if (chance(add_percent) && add_queue.size() < 4) begin
      c = find_core(C_IDLE);
      if (c >= 0) begin
        if (chance(move_in_percent)) begin
          void'(new_move_in(c, -1, random_pick(tag_total), random_type()));
        end else begin
          void'(new_add(c, random_pick(tag_total), random_type()));
        end
      end
    end

    // Cores whose entry went to another bank
    for (c = 0; c < NCORE; c++) begin
      if (core_state[c] == C_AWAY) begin
        core_timer[c]--;
        if (core_timer[c] <= 0 && traffic_on && chance(return_percent)) begin
          void'(new_move_in(c, core_desc[c], random_pick(tag_total), random_type()));
        end else if (core_timer[c] <= 0) begin
          d = core_desc[c];
          entry_state[d] = E_FREE;
          free_descs.push_back(d);
          live_entries--;
          core_state[c] = C_IDLE;
          core_desc[c]  = -1;
        end
      end
    end

    // A request from an active core
    if (chance(mark_percent) && mark_queue_desc.size() < 3) begin
      c = find_core(C_ACTIVE);
      if (c >= 0) begin
        d = core_desc[c];
        r = random_pick(done_weight + local_weight + remote_weight + retype_weight);
        if (r < done_weight || !traffic_on) begin
          queue_done(c);
        end else if (r < done_weight + local_weight) begin
          type_code = random_type();
          t         = random_pick(tag_total);
          if (is_tagged(type_code) && is_tagged(entry_type[d]) && entry_tag[d] == t) begin
            t = (t + 1) % tag_total;
          end
          queue_local_switch(c, t, type_code);
        end else if (r < done_weight + local_weight + remote_weight) begin
          queue_remote_switch(c);
        end else if (entry_type[d] == 0) begin
          queue_retype(c);
        end else begin
          queue_done(c);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed test tasks
  // ---------------------------------------------------------------------------

  function automatic bit cores_idle(input int first);
    for (int c = first; c < NCORE; c++) begin
      if (core_state[c] != C_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_state(input int c, input int state, input int limit);
    int n;
    n = 0;
    while (core_state[c] != state && n < limit) begin
      @(posedge clk);
      n++;
    end
    #0;
    if (core_state[c] != state) begin
      fail($sformatf("core %0d did not reach state %0d (now %0d)", c, state, core_state[c]));
    end
  endtask

  task automatic wait_gone(input int d, input int limit);
    int n;
    n = 0;
    while (entry_state[d] == E_IN && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (entry_state[d] == E_IN) begin
      fail($sformatf("desc %0d was never released", d));
    end
  endtask

  // Waits until every entry left, with every core told to finish
  task automatic drain(input int limit);
    int n;
    traffic_on = 1'b0;
    n          = 0;
    while ((live_entries > 0 || add_queue.size() > 0 || mark_queue_desc.size() > 0) && n < limit) begin
      @(negedge clk);
      for (int c = 0; c < NCORE; c++) begin
        if (core_state[c] == C_ACTIVE) begin
          queue_done(c);
        end
        if (core_state[c] == C_AWAY) begin
          core_timer[c]--;
          if (core_timer[c] <= 0) begin
            entry_state[core_desc[c]] = E_FREE;
            free_descs.push_back(core_desc[c]);
            live_entries--;
            core_state[c] = C_IDLE;
            core_desc[c]  = -1;
          end
        end
      end
      n++;
    end
    if (live_entries > 0) begin
      fail($sformatf("drain left %0d entries", live_entries));
      for (int d = 0; d < NDESC; d++) begin
        if (entry_state[d] != E_FREE) begin
          $display("  desc %0d state %0d tag %0d type %0d core %0d slot %0d done %0d switch %0d wait %0d core state %0d",
                   d, entry_state[d], entry_tag[d], entry_type[d], entry_core[d], entry_slot[d], entry_done[d], entry_switch[d], entry_wait[d], core_state[entry_core[d]]);
        end
      end
    end
    step(12);
    if (stat_free != ENTRIES) begin
      fail($sformatf("free count %0d after drain, expected %0d", stat_free, ENTRIES));
    end
    if (stat_ovf != 0) begin
      fail($sformatf("overflow length %0d after drain", stat_ovf));
    end
    if (grants_held != 0 || grant_due.size() != 0) begin
      fail($sformatf("after drain the bank holds %0d grants and %0d are due", grants_held, grant_due.size()));
    end
    if (move_credits != 2) begin
      fail($sformatf("after drain the pool holds %0d slot credits, expected 2", move_credits));
    end
    if (add_credits != 2) begin
      fail($sformatf("after drain the top holds %0d add credits, expected 2", add_credits));
    end
    traffic_on = 1'b1;
  endtask

  // The model restarts at the edge that releases rst_n, because the bank may
  // send its standing slot credits at once. Requests wait two more cycles.
  task automatic apply_reset(input int length);
    in_reset = 1'b1;
    rst_n    = 1'b0;
    step(length);
    rst_n        = 1'b1;
    model_reset();
    add_credits  = 2;
    move_credits = 0;
    grants_held  = 0;
    grants_out   = 0;
    recall_seen  = 1'b0;
    grant_due.delete();
    for (int k = 0; k < 4; k++) begin
      release_timer[k] = 0;
    end
    add_queue.delete();
    mark_queue_desc.delete();
    mark_queue_op.delete();
    pool_queue.delete();
    step(2);
    in_reset = 1'b0;
    step(4);
  endtask

  task automatic run_random(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      #0;
      random_step();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed tests
  // ---------------------------------------------------------------------------

  // A DONE for the second entry arrives at every offset around the release of
  // the first, so that it meets the slot as it becomes head.
  task automatic test_done_race();
    int d1;
    int d2;
    int d3;
    for (int offset = -3; offset <= 9; offset++) begin
      d1 = new_add(0, offset + 3, 0);
      d2 = new_add(1, offset + 3, 0);
      d3 = new_add(2, offset + 3, (offset % 2 == 0) ? 1 : 0);
      wait_state(0, C_ACTIVE, 200);
      wait_state(1, C_ACTIVE, 200);
      wait_state(2, (offset % 2 == 0) ? C_HEAD : C_ACTIVE, 200);
      if (offset < 0) begin
        queue_done(1);
        step(-offset);
        queue_done(0);
      end else begin
        queue_done(0);
        step(offset);
        queue_done(1);
      end
      if (offset % 2 == 0) begin
        wait_state(2, C_ACTIVE, 200);
      end
      queue_done(2);
      wait_gone(d1, 200);
      wait_gone(d2, 200);
      wait_gone(d3, 200);
    end
  endtask

  // An add to a tag races the release of that tag's last entry
  task automatic test_add_race();
    int d1;
    int d2;
    for (int offset = -2; offset <= 10; offset++) begin
      d1 = new_add(3, 20, 0);
      wait_state(3, C_ACTIVE, 200);
      queue_done(3);
      step(offset + 2);
      d2 = new_add(4, 20, (offset % 3 == 0) ? 1 : 0);
      wait_state(4, C_ACTIVE, 200);
      queue_done(4);
      wait_gone(d1, 200);
      wait_gone(d2, 200);
    end
  endtask

  // Back-to-back adds to a new tag form one flow, so DONEs in reverse order
  // still release in add order
  task automatic test_new_tag_burst();
    int d [6];
    for (int k = 0; k < 6; k++) begin
      d[k] = new_add(5 + k, 30, 0);
    end
    for (int k = 0; k < 6; k++) begin
      wait_state(5 + k, C_ACTIVE, 300);
    end
    for (int k = 5; k >= 0; k--) begin
      queue_done(5 + k);
    end
    for (int k = 0; k < 6; k++) begin
      wait_gone(d[k], 300);
    end
  endtask

  // Slots of a long flow are reused for lone entries of other tags
  task automatic test_slot_reuse();
    int d;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++) begin
        void'(new_add(12 + k, 40 + round % 2, 0));
      end
      for (int k = 0; k < 8; k++) begin
        wait_state(12 + k, C_ACTIVE, 300);
        queue_done(12 + k);
      end
      step(60);
      for (int k = 0; k < 8; k++) begin
        d = new_add(12 + k, 44 + k, 0);
      end
      for (int k = 0; k < 8; k++) begin
        wait_state(12 + k, C_ACTIVE, 300);
      end
      for (int k = 7; k >= 0; k--) begin
        queue_done(12 + k);
      end
      step(60);
    end
  endtask

  // DONE for a head entry with the engine idle, counted from the edge that
  // takes the mark into the bank to the edge that sets rel_valid
  task automatic test_latency();
    int d;
    int latency;
    d = new_add(20, 60, 0);
    wait_state(20, C_ACTIVE, 200);
    step(20);
    queue_done(20);
    wait_gone(d, 100);
    latency = release_cycle[d] - mark_sent_cycle[d] - 2;
    $display("FIGURE bank_release_cycles %0d", latency);
    if (latency > 2) begin
      fail($sformatf("bank release took %0d cycles, the plan allows 2", latency));
    end
  endtask

  // Full set and the group rule of the overflow list
  task automatic test_overflow_group();
    int d [8];
    for (int k = 0; k < 4; k++) begin
      d[k] = new_add(k, k, 0);
      wait_state(k, C_ACTIVE, 200);
    end
    step(8);
    if (stat_ovf != 0) begin
      fail($sformatf("overflow length %0d with four ways free", stat_ovf));
    end
    d[4] = new_add(4, 4, 0);
    wait_state(4, C_ACTIVE, 200);
    step(8);
    if (stat_ovf != 1) begin
      fail($sformatf("full set: overflow length %0d, expected 1", stat_ovf));
    end
    d[5] = new_add(5, 8, 0);
    wait_state(5, C_ACTIVE, 200);
    step(8);
    if (stat_ovf != 2) begin
      fail($sformatf("missing tag of a busy group: overflow length %0d, expected 2", stat_ovf));
    end
    d[6] = new_add(6, 0, 0);
    wait_state(6, C_ACTIVE, 200);
    step(8);
    if (stat_ovf != 2) begin
      fail($sformatf("tag held in a way went to the overflow list (%0d)", stat_ovf));
    end
    d[7] = new_add(7, 4, 0);
    wait_state(7, C_ACTIVE, 200);
    step(8);
    if (stat_ovf != 3) begin
      fail($sformatf("second entry of an overflow tag: length %0d, expected 3", stat_ovf));
    end
    // Overflow entries leave in list order, so DONE them in reverse
    queue_done(7);
    queue_done(5);
    queue_done(4);
    wait_gone(d[4], 300);
    wait_gone(d[5], 300);
    wait_gone(d[7], 300);
    step(8);
    if (stat_ovf != 0) begin
      fail($sformatf("overflow length %0d after its entries left", stat_ovf));
    end
    // The group is clear again, so a new tag of the free set takes a way
    d[5] = new_add(5, 9, 0);
    wait_state(5, C_ACTIVE, 200);
    step(8);
    if (stat_ovf != 0) begin
      fail($sformatf("group clear but a new tag joined the overflow list (%0d)", stat_ovf));
    end
    for (int k = 0; k < 4; k++) begin
      queue_done(k);
    end
    queue_done(5);
    queue_done(6);
    drain(2000);
  endtask

  // The only entry of the overflow list leaves while an add joins the list
  task automatic test_overflow_race();
    int keep [4];
    int d1;
    int d2;
    for (int k = 0; k < 4; k++) begin
      keep[k] = new_add(24 + k, k, 0);
      wait_state(24 + k, C_ACTIVE, 200);
    end
    for (int offset = -2; offset <= 10; offset++) begin
      d1 = new_add(28, 4, 0);
      wait_state(28, C_ACTIVE, 200);
      step(6);
      if (stat_ovf != 1) begin
        fail($sformatf("overflow race: list length %0d, expected 1", stat_ovf));
      end
      queue_done(28);
      step(offset + 2);
      d2 = new_add(29, (offset % 2 == 0) ? 4 : 8, (offset % 3 == 0) ? 1 : 0);
      wait_state(29, C_ACTIVE, 200);
      queue_done(29);
      wait_gone(d1, 200);
      wait_gone(d2, 200);
    end
    for (int k = 0; k < 4; k++) begin
      queue_done(24 + k);
    end
    drain(2000);
  endtask

  // A stream of moves in keeps the tag pipeline busy while many heads switch
  // within the bank, so relinks must wait for room in their queue
  task automatic test_relink_pressure();
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 16; c++) begin
        void'(new_add(c, 16 + c, 0));
      end
      for (int c = 0; c < 16; c++) begin
        wait_state(c, C_ACTIVE, 400);
      end
      for (int c = 16; c < 32; c++) begin
        void'(new_move_in(c, -1, 48 + c, 0));
      end
      for (int c = 0; c < 16; c++) begin
        queue_local_switch(c, 100 + c, (c % 4 == 0) ? 1 : 0);
      end
      for (int c = 0; c < 32; c++) begin
        wait_state(c, C_ACTIVE, 2000);
      end
      for (int c = 0; c < 32; c++) begin
        queue_done(c);
      end
      drain(4000);
    end
  endtask

  // Switches to and from UNTAGGED
  task automatic test_untagged();
    int a;
    int b;
    int u;
    a = new_add(0, 70, 0);
    b = new_add(1, 70, 0);
    u = new_add(2, 71, 2);
    wait_state(0, C_ACTIVE, 200);
    wait_state(1, C_ACTIVE, 200);
    wait_state(2, C_ACTIVE, 200);
    // The head leaves its flow for no tag, and its follower becomes head
    queue_local_switch(0, UNTAG, 2);
    wait_state(0, C_ACTIVE, 200);
    queue_done(1);
    wait_gone(b, 200);
    // An UNTAGGED entry is a head of its own, so it goes whatever else waits
    queue_local_switch(2, 70, 1);
    wait_state(2, C_ACTIVE, 300);
    queue_done(0);
    wait_gone(a, 200);
    queue_done(2);
    wait_gone(u, 200);
  endtask

  // RETYPE meets the slot as it becomes head
  task automatic test_retype_race();
    int d1;
    int d2;
    for (int offset = -2; offset <= 8; offset++) begin
      d1 = new_add(8, 80, 0);
      d2 = new_add(9, 80, 0);
      wait_state(8, C_ACTIVE, 200);
      wait_state(9, C_ACTIVE, 200);
      if (offset < 0) begin
        queue_retype(9);
        step(-offset);
        queue_done(8);
      end else begin
        queue_done(8);
        step(offset);
        queue_retype(9);
      end
      wait_state(9, C_ACTIVE, 300);
      queue_done(9);
      wait_gone(d1, 200);
      wait_gone(d2, 200);
    end
  endtask

  // Adds fill the bank up to the two slots that stand reserved for moves in,
  // and a freed slot goes to a waiting move-in before a waiting add
  task automatic test_full();
    int blocker;
    int lone;
    int n;
    int extra;
    int mover;
    int limit;
    int chain_start;
    blocker = new_add(0, 0, 0);
    wait_state(0, C_ACTIVE, 200);
    lone = new_add(2, 2, 0);
    wait_state(2, C_ACTIVE, 200);
    n     = 2;
    limit = 0;
    while ((n < ENTRIES || add_queue.size() > 0 || mark_queue_desc.size() > 0 || !cores_idle(3)) && limit < 40 * ENTRIES) begin
      for (int c = 3; c < NCORE; c++) begin
        if (core_state[c] == C_IDLE && n < ENTRIES && add_queue.size() < 4) begin
          void'(new_add(c, 0, 0));
          n++;
        end
        if (core_state[c] == C_ACTIVE) begin
          queue_done(c);
        end
      end
      @(negedge clk);
      limit++;
    end

    // With no move waiting, adds fill every slot and the bank calls back the
    // slot credits it had given
    step(20);
    if (stat_free != 0 || move_credits != 0) begin
      fail($sformatf("bank filled by adds: free count %0d and %0d slot credits, expected 0 and 0", stat_free, move_credits));
    end
    if (count_returns < 2) begin
      fail($sformatf("%0d slot credits returned while the bank filled, expected 2", count_returns));
    end

    // An add and a move in wait in the full bank
    extra = new_add(1, 1, 0);
    mover = new_move_in(4, -1, 4, 0);
    step(40);
    if (core_state[1] != C_COMMIT || core_state[4] != C_COMMIT) begin
      fail("an add or a move-in went into a full bank");
    end

    // The first freed slot goes to the waiting move, the next to the add
    queue_done(2);
    wait_gone(lone, 200);
    wait_state(4, C_ACTIVE, 200);
    step(20);
    if (core_state[1] != C_COMMIT) begin
      fail("the add took a freed slot before the waiting move-in");
    end
    queue_done(4);
    wait_gone(mover, 200);
    wait_state(1, C_ACTIVE, 200);
    step(20);
    if (stat_free != 0 || move_credits != 0) begin
      fail($sformatf("bank should be full again: free count %0d, %0d slot credits", stat_free, move_credits));
    end

    queue_done(0);
    chain_start = cycle;
    wait_gone(blocker, 8 * ENTRIES);
    limit = 0;
    while (count_released < ENTRIES && limit < 8 * ENTRIES) begin
      @(posedge clk);
      limit++;
    end
    $display("FIGURE chain_cycles_per_release %0.2f", real'(cycle - chain_start) / real'(ENTRIES - 2));
    drain(20 * ENTRIES);
  endtask

  // A same-bank switch takes the only entry of a flow away while an add to
  // that flow is in the tag pipeline. The add must open the flow again, or
  // follow the entry while it is still listed, and never wait behind it. The
  // tag pipeline starts every other cycle, so the race is also shifted by one
  // cycle as a whole.
  task automatic test_relink_race();
    int d1;
    int d2;
    int type_code;
    for (int trial = 0; trial < 38; trial++) begin
      int offset;
      offset    = trial % 19 - 6;
      type_code = (trial % 3 == 0) ? 1 : 0;
      d1 = new_add(0, 90, 0);
      wait_state(0, C_ACTIVE, 200);
      step(1 + trial / 19);
      if (offset < 0) begin
        d2 = new_add(1, 90, type_code);
        step(-offset);
        queue_local_switch(0, 91, 0);
      end else begin
        queue_local_switch(0, 91, 0);
        step(offset);
        d2 = new_add(1, 90, type_code);
      end
      // An ATOMIC add becomes active only through its head event
      wait_state(0, C_ACTIVE, 200);
      wait_state(1, C_ACTIVE, 200);
      queue_done(1);
      wait_gone(d2, 200);
      queue_done(0);
      wait_gone(d1, 200);
    end
  endtask

  // Slot credits for moves in stand without a request from the pool, and two
  // moves in on consecutive cycles both wait in the bank's input queue
  task automatic test_credits();
    int d [4];
    pool_quiet = 1'b1;
    step(10);
    if (move_credits != 2) begin
      fail($sformatf("%0d slot credits with mi_req low, expected 2", move_credits));
    end
    for (int round = 0; round < 2; round++) begin
      pool_hold        = 1'b1;
      d[2 * round]     = new_move_in(2 * round, -1, 100 + round, 0);
      d[2 * round + 1] = new_move_in(2 * round + 1, -1, 102 + round, 0);
      pool_hold        = 1'b0;
      wait_state(2 * round, C_ACTIVE, 200);
      wait_state(2 * round + 1, C_ACTIVE, 200);
      step(10);
      if (move_credits != 2) begin
        fail($sformatf("%0d slot credits after two moves in, expected 2 again", move_credits));
      end
    end
    for (int k = 0; k < 4; k++) begin
      queue_done(k);
    end
    for (int k = 0; k < 4; k++) begin
      wait_gone(d[k], 200);
    end
    pool_quiet = 1'b0;
  endtask

  // A SWITCH mark for a head goes into the engine in the cycle after it
  // reaches the bank, when its grant has come with it or its relink place is
  // free. The move out is then seen five cycles after the mark is driven,
  // and the relink's commit event seven cycles after it. A mark whose grant
  // is late waits and goes on the grant.
  task automatic test_grants();
    int d;
    int sent;
    grant_delay_base = 0;
    grant_delay_max  = 1;
    for (int k = 0; k < 4; k++) begin
      d = new_add(k, 104 + k, 0);
      wait_state(k, C_ACTIVE, 200);
      step(10);
      if (k < 2) begin
        queue_remote_switch(k);
        wait_state(k, C_AWAY, 300);
        if (away_cycle - mark_sent_cycle[d] != 5) begin
          fail($sformatf("move out %0d cycles after its mark with the grant held, expected 5", away_cycle - mark_sent_cycle[d]));
        end
      end else begin
        queue_local_switch(k, 108 + k, 0);
        wait_state(k, C_ACTIVE, 300);
        if (relink_cycle - mark_sent_cycle[d] != 7) begin
          fail($sformatf("relink commit %0d cycles after its mark, expected 7", relink_cycle - mark_sent_cycle[d]));
        end
        queue_done(k);
        wait_gone(d, 200);
      end
    end

    // A grant that comes 30 cycles late
    grant_delay_base = 30;
    d = new_add(4, 112, 0);
    wait_state(4, C_ACTIVE, 200);
    queue_remote_switch(4);
    sent = cycle;
    wait_state(4, C_AWAY, 300);
    if (away_cycle - sent < 30) begin
      fail("move out before its grant");
    end
    grant_delay_base = 1;
    grant_delay_max  = 6;
    drain(2000);
  endtask

  // Builds a flow of one head, not done, and n done entries behind it, and
  // returns the entries in flow order
  task automatic build_done_flow(input int head_core, input int t, input int n, ref int order [$]);
    int d;
    int c;
    order.delete();
    d = new_add(head_core, t, 0);
    order.push_back(d);
    wait_state(head_core, C_ACTIVE, 200);
    for (int k = 0; k < n; k++) begin
      c = 1 + k % 15;
      d = new_add(c, t, 0);
      order.push_back(d);
      wait_state(c, C_ACTIVE, 200);
      queue_done(c);
    end
    step(10);
  endtask

  // A chain of releases keeps its two-cycle pace while adds and moves in
  // write link words, since engine reads win the link macros
  task automatic test_busy_writes();
    int order [$];
    int c;
    release_delay_max = 1;
    build_done_flow(0, 110, 40, order);

    // Two flows that only grow, since their heads get no DONE until the end
    void'(new_add(16, 111, 0));
    wait_state(16, C_ACTIVE, 200);
    void'(new_move_in(17, -1, 112, 0));
    wait_state(17, C_ACTIVE, 200);
    queue_done(0);
    for (int k = 0; k < 100; k++) begin
      for (c = 18; c < NCORE; c++) begin
        if (core_state[c] == C_ACTIVE) begin
          queue_done(c);
        end
      end
      for (c = 18; c < NCORE; c++) begin
        if (core_state[c] == C_IDLE && add_queue.size() < 2) begin
          void'(new_add(c, 111, 0));
        end else if (core_state[c] == C_IDLE && pool_queue.size() < 2) begin
          void'(new_move_in(c, -1, 112, 0));
        end
      end
      @(negedge clk);
    end
    wait_gone(order[$], 400);
    for (int k = 1; k < order.size(); k++) begin
      if (release_cycle[order[k]] - release_cycle[order[k - 1]] != 2) begin
        fail($sformatf("chain release %0d came %0d cycles after the one before", k, release_cycle[order[k]] - release_cycle[order[k - 1]]));
      end
    end
    queue_done(16);
    queue_done(17);
    release_delay_max = 3;
    drain(4000);
  endtask

  // A DONE for the head of another flow goes ahead of a running chain
  task automatic test_preempt();
    int order [$];
    int other;
    int latency;
    int worst;
    release_delay_max = 1;
    worst             = 0;
    for (int round = 0; round < 4; round++) begin
      other = new_add(20, 120 + round, 0);
      wait_state(20, C_ACTIVE, 200);
      build_done_flow(0, 124, 24, order);
      queue_done(0);
      step(16 + round);
      queue_done(20);
      wait_gone(other, 200);
      latency = release_cycle[other] - mark_sent_cycle[other] - 2;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > 3) begin
        fail($sformatf("DONE during a chain released after %0d cycles", latency));
      end
      wait_gone(order[$], 400);
    end
    $display("FIGURE preempt_release_cycles %0d", worst);
    release_delay_max = 3;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string test;
  int    seed;
  int    cycles;
  int    grant_base;

  initial begin
    errors             = 0;
    cycle              = 0;
    in_reset           = 1'b1;
    rst_n              = 1'b0;
    mi_req             = 1'b0;
    traffic_on         = 1'b1;
    last_release_cycle = -10;
    for (int d = 0; d < NDESC; d++) begin
      mark_sent_cycle[d] = -100;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    if (!$value$plusargs("grant_delay=%d", grant_base)) begin
      grant_base = 1;
    end
    void'($urandom(seed));

    release_delay_max = 3;
    grant_delay_base  = 1;
    grant_delay_max   = 6;
    pool_hold         = 1'b0;
    pool_quiet        = 1'b0;
    add_gap           = 0;
    mark_gap          = 0;
    add_percent       = 60;
    mark_percent      = 60;
    done_weight       = 50;
    local_weight      = 20;
    remote_weight     = 20;
    retype_weight     = 10;
    atomic_percent    = 20;
    untagged_percent  = 10;
    move_in_percent   = 15;
    return_percent    = 50;

    build_tags(6, 6, 8, 3);
    apply_reset(20);

    case (test)
      "directed": begin
        build_tags(32, 4, 0, 8);
        test_latency();
        test_done_race();
        test_add_race();
        test_new_tag_burst();
        test_slot_reuse();
        test_untagged();
        test_retype_race();
        test_relink_pressure();
        test_relink_race();
        test_credits();
        test_grants();
        test_busy_writes();
        test_preempt();
        drain(5000);
        build_tags(3, 4, 16, 1);
        // Tags 0 to 4 share set 16, tags 5 to 7 sit in set 17 and tags 8 to
        // 11 in set 18, all three in group 2
        tag_value[4] = make_tag(16, 0);
        test_overflow_group();
        test_overflow_race();
      end
      "random": begin
        run_random(cycles);
        drain(40000);
      end
      "overflow": begin
        build_tags(4, 10, 40, 1);
        remote_weight = 5;
        run_random(cycles);
        drain(40000);
      end
      "throttle": begin
        release_delay_max = 40;
        grant_delay_max   = 60;
        add_gap           = 30;
        mark_gap          = 30;
        build_tags(2, 3, 100, 50);
        run_random(cycles);
        drain(60000);
      end
      "full": begin
        test_full();
      end
      "relink_race": begin
        build_tags(32, 4, 0, 8);
        test_relink_race();
        drain(5000);
      end
      "credits": begin
        build_tags(32, 4, 0, 8);
        test_credits();
        drain(5000);
      end
      "grants": begin
        build_tags(32, 4, 0, 8);
        test_grants();
        drain(5000);
      end
      "busy_writes": begin
        build_tags(32, 4, 0, 8);
        test_busy_writes();
        drain(5000);
      end
      "preempt": begin
        build_tags(32, 4, 0, 8);
        test_preempt();
        drain(5000);
      end
      "moves": begin
        // Nearly every request is a move out and the pool grants at once, so
        // the figure shows how many moves the engine lets out.
        // Each tag has a set of its own, so that no overflow list joins the
        // flows into one.
        build_tags(64, 1, 0, 4);
        done_weight      = 10;
        local_weight     = 0;
        remote_weight    = 90;
        retype_weight    = 0;
        move_in_percent  = 0;
        return_percent   = 0;
        grant_delay_base = grant_base;
        grant_delay_max  = 1;
        run_random(cycles);
        $display("FIGURE moves_out_per_100_cycles %0.1f", 100.0 * real'(count_moved_out) / real'(cycles));
        drain(40000);
      end
      "reset": begin
        for (int round = 0; round < 3; round++) begin
          run_random(cycles / 4 + random_pick(500));
          apply_reset(16);
          step(4);
          if (stat_free != ENTRIES || stat_ovf != 0) begin
            fail($sformatf("after reset: free %0d overflow %0d", stat_free, stat_ovf));
          end
        end
        run_random(cycles / 4);
        drain(40000);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("bank %0d entries, test %s seed %0d: %0d adds, %0d moves in, %0d relinks, %0d moves out, %0d releases (%0d chained, %0d fast), %0d head events, overflow length up to %0d",
             ENTRIES, test, seed, count_added, count_moved_in, count_relinked, count_moved_out, count_released, count_chained, count_fast, count_heads, max_ovf);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bank bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 400000;
    end
    repeat (limit) @(posedge clk);
    $display("BENCH FAIL (watchdog after %0d cycles)", limit);
    $error("bank bench watchdog");
    $finish;
  end

endmodule
