// =============================================================================
// top_smoke_tb.sv  directed and random smoke test of vireo_oqm
// =============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

  localparam real PERIOD     = 0.8928;
  localparam real CTL_PERIOD = 4.0;

  // Slots per bank, as the block is built
  int entries_per_bank;

  initial begin
    entries_per_bank = dut.ENTRIES_PER_BANK;
  end

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  reg clk       = 1'b0;
  reg ctl_clk   = 1'b0;
  reg rst_n     = 1'b0;
  reg ctl_rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(CTL_PERIOD / 2.0) ctl_clk = ~ctl_clk;

  reg          wa_valid = 1'b0;
  wire         wa_ready;
  reg  [127:0] wa_data  = 128'd0;
  reg  [7:0]   cc_valid = 8'd0;
  wire [7:0]   cc_ready;
  reg  [47:0]  cc_data [0:7];
  wire [7:0]   rsp_valid;
  wire [1:0]   rsp_core [0:7];
  wire         eg_valid;
  reg          eg_ready = 1'b1;
  wire [95:0]  eg_data;
  reg          ctl_req   = 1'b0;
  reg          ctl_we    = 1'b0;
  reg  [11:0]  ctl_addr  = 12'd0;
  reg  [31:0]  ctl_wdata = 32'd0;
  wire         ctl_ack;
  wire [31:0]  ctl_rdata;
  wire [31:0]  scan_out;

  initial begin
    for (int n = 0; n < 8; n++) begin
      cc_data[n] = 48'd0;
    end
  end

  vireo_oqm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .wa_valid      (wa_valid),
    .wa_ready      (wa_ready),
    .wa_data       (wa_data),
    .cc0_valid     (cc_valid[0]), .cc0_ready (cc_ready[0]), .cc0_data (cc_data[0]), .cc0_rsp_valid (rsp_valid[0]), .cc0_rsp_core (rsp_core[0]),
    .cc1_valid     (cc_valid[1]), .cc1_ready (cc_ready[1]), .cc1_data (cc_data[1]), .cc1_rsp_valid (rsp_valid[1]), .cc1_rsp_core (rsp_core[1]),
    .cc2_valid     (cc_valid[2]), .cc2_ready (cc_ready[2]), .cc2_data (cc_data[2]), .cc2_rsp_valid (rsp_valid[2]), .cc2_rsp_core (rsp_core[2]),
    .cc3_valid     (cc_valid[3]), .cc3_ready (cc_ready[3]), .cc3_data (cc_data[3]), .cc3_rsp_valid (rsp_valid[3]), .cc3_rsp_core (rsp_core[3]),
    .cc4_valid     (cc_valid[4]), .cc4_ready (cc_ready[4]), .cc4_data (cc_data[4]), .cc4_rsp_valid (rsp_valid[4]), .cc4_rsp_core (rsp_core[4]),
    .cc5_valid     (cc_valid[5]), .cc5_ready (cc_ready[5]), .cc5_data (cc_data[5]), .cc5_rsp_valid (rsp_valid[5]), .cc5_rsp_core (rsp_core[5]),
    .cc6_valid     (cc_valid[6]), .cc6_ready (cc_ready[6]), .cc6_data (cc_data[6]), .cc6_rsp_valid (rsp_valid[6]), .cc6_rsp_core (rsp_core[6]),
    .cc7_valid     (cc_valid[7]), .cc7_ready (cc_ready[7]), .cc7_data (cc_data[7]), .cc7_rsp_valid (rsp_valid[7]), .cc7_rsp_core (rsp_core[7]),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Checking
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("SMOKE FAIL %0t: %s", $time, text);
  endtask

  function automatic [1:0] hash_bank(input [31:0] tag);
    reg [9:0] folded;
    folded = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
    return folded[1:0];
  endfunction

  // Entries in flight, by descriptor
  typedef struct {
    bit [31:0] tag;
    bit [1:0]  kind;
    bit [4:0]  core;
    bit        done_sent;
  } entry_t;

  entry_t    entries [bit [77:0]];
  bit [77:0] flow    [bit [31:0]][$];
  bit        index_busy [4096];
  int        released = 0;
  realtime   egress_time [bit [77:0]];
  int        egress_edge [bit [77:0]];
  bit [95:0] last_word;
  int        response_count [32];
  realtime   response_time [32];
  int        response_edge [32];

  // Rising edges since the start. At a falling edge the next rising edge is
  // number edge_count + 1.
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  // Egress and responses are sampled at the falling edge, and the transfer
  // takes place at the rising edge that follows.
  always @(negedge clk) begin
    if (rst_n && eg_valid && eg_ready) begin
      bit [77:0] desc;
      bit [11:0] index;
      desc  = eg_data[77:0];
      index = eg_data[89:78];
      last_word = eg_data;
      if (!entries.exists(desc)) begin
        fail($sformatf("egress of unknown descriptor %h", desc));
      end else begin
        entry_t e;
        e = entries[desc];
        if (!e.done_sent) fail($sformatf("descriptor %h released before its DONE", desc));
        if (eg_data[94:90] != e.core) fail($sformatf("descriptor %h core %0d, expected %0d", desc, eg_data[94:90], e.core));
        if (eg_data[95] != (e.kind < 2)) fail($sformatf("descriptor %h ordered bit wrong", desc));
        if (e.kind < 2) begin
          if (flow[e.tag].size() == 0 || flow[e.tag][0] != desc) begin
            fail($sformatf("descriptor %h of tag %h released out of order", desc, e.tag));
          end else begin
            void'(flow[e.tag].pop_front());
          end
        end
        entries.delete(desc);
      end
      egress_time[desc] = $realtime + PERIOD / 2.0;
      egress_edge[desc] = edge_count + 1;
      released++;
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (rst_n && rsp_valid[n]) begin
        response_time[4*n + rsp_core[n]] = $realtime + PERIOD / 2.0;
        response_edge[4*n + rsp_core[n]] = edge_count + 1;
        response_count[4*n + rsp_core[n]]++;
      end
    end
  end

  // No output may be unknown once both resets have been applied, in the
  // simulator's four-state run. Verilator has no unknown values to see.
  bit outputs_settled = 1'b0;

  always @(negedge clk) begin
    if (outputs_settled) begin
      if ($isunknown({wa_ready, cc_ready, rsp_valid, eg_valid, eg_data, ctl_ack, ctl_rdata, scan_out})) begin
        fail("an output is unknown after reset");
      end
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(rsp_core[n])) fail($sformatf("cc%0d_rsp_core unknown after reset", n));
      end
    end
  end

  // ===========================================================================
  // Drivers
  // ===========================================================================

  bit [13:0] desc_serial = 14'd1;

  function automatic bit [77:0] new_desc();
    desc_serial++;
    return {$urandom, $urandom, desc_serial};
  endfunction

  // Work-add, returns at the transfer edge
  task automatic work_add(input bit [77:0] desc, input bit [31:0] tag, input bit [1:0] kind, input bit [4:0] core);
    entry_t e;
    e.tag       = tag;
    e.kind      = (kind == 2'd3) ? 2'd2 : kind;
    e.core      = core;
    e.done_sent = 1'b0;
    entries[desc] = e;
    if (e.kind < 2) flow[tag].push_back(desc);
    @(negedge clk);
    wa_valid = 1'b1;
    wa_data  = {11'd0, core, kind, tag, desc};
    while (!wa_ready) @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    wa_valid = 1'b0;
  endtask

  // Core request, returns the time of its transfer edge
  task automatic core_request(input bit [4:0] core, input bit [1:0] op, input bit [1:0] kind, input bit [31:0] tag, output realtime when);
    int n;
    n = core / 4;
    @(negedge clk);
    while (cc_valid[n]) @(negedge clk);
    cc_valid[n] = 1'b1;
    cc_data[n]  = {10'd0, tag, kind, core[1:0], op};
    while (!cc_ready[n]) @(negedge clk);
    @(posedge clk);
    when = $realtime;
    @(negedge clk);
    cc_valid[n] = 1'b0;
  endtask

  task automatic done(input bit [77:0] desc);
    realtime when;
    entry_t e;
    e = entries[desc];
    e.done_sent = 1'b1;
    entries[desc] = e;
    core_request(e.core, 2'd1, 2'd0, 32'd0, when);
  endtask

  // Control access, four-phase
  task automatic control(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge ctl_clk);
    ctl_req   = 1'b1;
    ctl_we    = write;
    ctl_addr  = addr;
    ctl_wdata = wdata;
    while (!ctl_ack) @(negedge ctl_clk);
    rdata   = ctl_rdata;
    ctl_req = 1'b0;
    while (ctl_ack) @(negedge ctl_clk);
  endtask

  task automatic read_register(input bit [11:0] addr, output int value);
    bit [31:0] rdata;
    control(1'b0, addr, 32'd0, rdata);
    value = int'(rdata);
  endtask

  // Counter deltas over a test, in register order from ERR_IDLE to ERR_OPCODE,
  // with SWITCHES last
  typedef int counts_t [5];

  task automatic read_counts(output counts_t value);
    read_register(12'h020, value[0]);
    read_register(12'h024, value[1]);
    read_register(12'h028, value[2]);
    read_register(12'h02C, value[3]);
    read_register(12'h018, value[4]);
  endtask

  task automatic expect_deltas(input counts_t start, input int idle, input int switch_error, input int type_error,
                               input int opcode, input int switches, input string name);
    counts_t now;
    string   names [5];
    int      wanted [5];
    names  = '{"ERR_IDLE", "ERR_SWITCH", "ERR_TYPE", "ERR_OPCODE", "SWITCHES"};
    wanted = '{idle, switch_error, type_error, opcode, switches};
    read_counts(now);
    for (int k = 0; k < 5; k++) begin
      if (now[k] - start[k] != wanted[k]) begin
        fail($sformatf("%s: %s rose by %0d, expected %0d", name, names[k], now[k] - start[k], wanted[k]));
      end
    end
  endtask

  // Requests on several ports that transfer at one edge
  task automatic request_together(input bit [7:0] ports, input bit [47:0] words [8]);
    @(negedge clk);
    for (int n = 0; n < 8; n++) begin
      if (ports[n]) begin
        cc_valid[n] = 1'b1;
        cc_data[n]  = words[n];
      end
    end
    @(posedge clk);
    if ((cc_ready & ports) != ports) fail("core port not ready for a burst");
    @(negedge clk);
    cc_valid = cc_valid & ~ports;
  endtask

  function automatic bit [47:0] request_word(input bit [4:0] core, input bit [1:0] op, input bit [1:0] kind, input bit [31:0] tag);
    return {10'd0, tag, kind, core[1:0], op};
  endfunction

  task automatic expect_register(input bit [11:0] addr, input bit [31:0] value, input string name);
    bit [31:0] rdata;
    control(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) fail($sformatf("%s read %h, expected %h", name, rdata, value));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (entries.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (entries.size() != 0) fail($sformatf("%0d entries never released", entries.size()));
  endtask


  // A tag of the given bank that no other entry uses
  bit [31:0] fresh_serial = 32'h0010_0000;

  function automatic bit [31:0] fresh_tag(input int bank);
    do begin
      fresh_serial++;
    end while (hash_bank(fresh_serial) != bank[1:0]);
    return fresh_serial;
  endfunction

  // Moves an entry to a new tag in the scoreboard: it leaves its old flow
  // and is the only entry of its new one
  task automatic note_switch(input bit [77:0] desc, input bit [31:0] tag, input bit [1:0] kind);
    entry_t e;
    e = entries[desc];
    if (e.kind < 2) begin
      for (int k = 0; k < flow[e.tag].size(); k++) begin
        if (flow[e.tag][k] == desc) begin
          flow[e.tag].delete(k);
          break;
        end
      end
    end
    e.tag  = tag;
    e.kind = (kind == 2'd3) ? 2'd2 : kind;
    entries[desc] = e;
    if (e.kind < 2) flow[tag].push_back(desc);
  endtask

  // ===========================================================================
  // Drivers at planned edges
  // ===========================================================================

  // Returns at the falling edge just before rising edge n. It must be called
  // at least one falling edge earlier, so threads plan their edges ahead.
  task automatic before_edge(input int n);
    if (edge_count > n - 2) fail($sformatf("edge %0d planned too late, at edge %0d", n, edge_count));
    while (edge_count < n - 1) @(negedge clk);
  endtask

  task automatic note_add(input bit [77:0] desc, input bit [31:0] tag, input bit [1:0] kind, input bit [4:0] core);
    entry_t e;
    e.tag       = tag;
    e.kind      = (kind == 2'd3) ? 2'd2 : kind;
    e.core      = core;
    e.done_sent = 1'b0;
    entries[desc] = e;
    if (e.kind < 2) flow[tag].push_back(desc);
  endtask

  // Threads that share the work-add port take it in turn
  semaphore wa_port = new(1);

  // Edge for which each port was last driven. A driver lowers valid after
  // its edge only if no other thread has taken the port for the next one.
  int wa_edge      = 0;
  int port_edge[8] = '{default: 0};

  // Work-add that transfers at edge n
  task automatic add_at(input int n, input bit [77:0] desc, input bit [31:0] tag, input bit [1:0] kind, input bit [4:0] core);
    before_edge(n);
    note_add(desc, tag, kind, core);
    if (wa_edge == n) fail($sformatf("two work-adds planned for edge %0d", n));
    if (!wa_ready) fail($sformatf("wa_ready low at the planned edge %0d", n));
    wa_edge  = n;
    wa_valid = 1'b1;
    wa_data  = {11'd0, core, kind, tag, desc};
    @(posedge clk);
    @(negedge clk);
    if (wa_edge == n) wa_valid = 1'b0;
  endtask

  // Core request that transfers at edge n
  task automatic request_at(input int n, input bit [4:0] core, input bit [1:0] op, input bit [1:0] kind, input bit [31:0] tag);
    before_edge(n);
    drive_request(n, core, op, kind, tag);
  endtask

  // Drives a request from the falling edge just before edge n
  task automatic drive_request(input int n, input bit [4:0] core, input bit [1:0] op, input bit [1:0] kind, input bit [31:0] tag);
    int port;
    port = core / 4;
    if (port_edge[port] == n) fail($sformatf("two requests planned for port %0d at edge %0d", port, n));
    port_edge[port] = n;
    cc_valid[port]  = 1'b1;
    cc_data[port]   = request_word(core, op, kind, tag);
    @(posedge clk);
    @(negedge clk);
    if (port_edge[port] == n) cc_valid[port] = 1'b0;
  endtask

  // The entry is looked up at the planned edge, once a work-add planned
  // for an earlier edge has noted it
  task automatic done_at(input int n, input bit [77:0] desc);
    entry_t e;
    before_edge(n);
    if (!entries.exists(desc)) fail($sformatf("DONE planned at edge %0d for an unknown descriptor", n));
    e = entries[desc];
    e.done_sent = 1'b1;
    entries[desc] = e;
    drive_request(n, e.core, 2'd1, 2'd0, 32'd0);
  endtask

  // Work-add driven from a falling edge until it transfers. Returns at the
  // falling edge after the transfer, with the transfer's edge.
  task automatic add_now(input bit [77:0] desc, input bit [31:0] tag, input bit [1:0] kind, input bit [4:0] core, output int at);
    note_add(desc, tag, kind, core);
    wa_valid = 1'b1;
    wa_data  = {11'd0, core, kind, tag, desc};
    while (!wa_ready) @(negedge clk);
    at      = edge_count + 1;
    wa_edge = at;
    @(posedge clk);
    @(negedge clk);
    if (wa_edge == at) wa_valid = 1'b0;
  endtask

  // DONE that transfers at the next edge, driven from a falling edge
  task automatic done_now(input bit [77:0] desc);
    entry_t e;
    e = entries[desc];
    e.done_sent = 1'b1;
    entries[desc] = e;
    drive_request(edge_count + 1, e.core, 2'd1, 2'd0, 32'd0);
  endtask

`ifndef NO_PROBES
  // ===========================================================================
  // Internal checks
  // ===========================================================================

  // These read signals inside the block. A build of an older revision that
  // lacks them defines NO_PROBES. Signals are sampled just after the falling
  // edge, once the drivers have set the inputs of the cycle.
  int store_margin           = 1;
  int probe_cycle            = 0;
  int outbox_wait_worst      = 0;
  int deliveries_held        = 0;
  int done_before_placed     = 0;
  int deliveries_unused      = 0;
  int write_wait_worst       = 0;
  int read_margin_least      = 1000000;
  int read_after_issue_least = 1000000;
  int store_issued_at [bit [11:0]];
  int store_written_at [bit [11:0]];

  always @(posedge clk) begin
    probe_cycle++;
  end

  // A DONE outbox, a SWITCH outbox or a pending response is never loaded
  // while it holds one
  for (genvar c = 0; c < 32; c++) begin : core_probe
    int waited = 0;

    always @(negedge clk) begin
      #0.1;
      if (dut.rst) begin
        waited = 0;
      end else begin
        if (dut.u_core_table.core[c].done_load && dut.u_core_table.core[c].done_valid) begin
          fail($sformatf("DONE outbox of core %0d loaded while it holds a DONE", c));
        end
        if ((dut.u_core_table.core[c].retype_up || dut.u_core_table.core[c].switch_move) && dut.u_core_table.core[c].mark_valid) begin
          fail($sformatf("SWITCH outbox of core %0d loaded while it holds a mark", c));
        end
        if ((dut.u_core_table.core[c].switch_now || dut.u_core_table.core[c].move_done || dut.u_core_table.core[c].head_done)
            && dut.u_core_table.core[c].rsp_pend) begin
          fail($sformatf("response of core %0d set while one is pending", c));
        end
        if (dut.u_core_table.core[c].done_valid) begin
          waited++;
          if (waited > outbox_wait_worst) outbox_wait_worst = waited;
        end else begin
          waited = 0;
        end
      end
    end
  end

  // The add tracker never overflows, at most ROWS-2 of its rows are issued,
  // and every add commit finds its row
  int rows_used_most   = 0;
  int rows_issued_most = 0;

  always @(negedge clk) begin
    #0.1;
    if (!dut.rst) begin
      if (dut.u_add_tracker.open_valid && (&dut.u_add_tracker.row_valid)) begin
        fail("work-add opened with every add tracker row taken");
      end
      if (dut.u_add_tracker.issued_count > dut.u_add_tracker.ROWS - 2) begin
        fail($sformatf("%0d add tracker rows issued", dut.u_add_tracker.issued_count));
      end
      if ($countones(dut.u_add_tracker.row_valid) > rows_used_most) rows_used_most = $countones(dut.u_add_tracker.row_valid);
      if (dut.u_add_tracker.issued_count > rows_issued_most) rows_issued_most = dut.u_add_tracker.issued_count;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : lane_probe
    always @(negedge clk) begin
      #0.1;
      if (!dut.rst && dut.u_add_tracker.seen_add[b]) begin
        if (!(|dut.u_add_tracker.lane[b].oldest)) begin
          fail($sformatf("add commit of bank %0d matched no add tracker row", b));
        end
        if (|(dut.u_add_tracker.lane[b].placed_here & dut.u_add_tracker.row_finished)) begin
          done_before_placed++;
        end else if (dut.u_add_tracker.outbox_busy[dut.u_add_tracker.seen_core[5*b +: 5]]) begin
          deliveries_held++;
        end
      end
      // A slot delivered to a core that let its entry go in the cycle the
      // delivery was loaded: the core must hold no entry then
      if (!dut.rst && dut.u_add_tracker.lane[b].show
          && (|(dut.u_add_tracker.lane[b].deliver_row & dut.u_add_tracker.row_finished))) begin
        deliveries_unused++;
      end
    end
  end

  // Edge at which a bank last drove an add commit event for each core
  int add_commit_edge [32];

  always @(negedge clk) begin
    #0.1;
    if (dut.u_bank0.evt_commit_valid && !dut.u_bank0.evt_commit_move) add_commit_edge[dut.u_bank0.evt_commit_core] = edge_count;
    if (dut.u_bank1.evt_commit_valid && !dut.u_bank1.evt_commit_move) add_commit_edge[dut.u_bank1.evt_commit_core] = edge_count;
    if (dut.u_bank2.evt_commit_valid && !dut.u_bank2.evt_commit_move) add_commit_edge[dut.u_bank2.evt_commit_core] = edge_count;
    if (dut.u_bank3.evt_commit_valid && !dut.u_bank3.evt_commit_move) add_commit_edge[dut.u_bank3.evt_commit_core] = edge_count;
  end

  // No descriptor read meets a write that has not reached the macros
  always @(negedge clk) begin
    #0.1;
    if (!dut.rst) begin
      if (dut.u_desc_store.wr_valid) begin
        store_issued_at[dut.u_desc_store.wr_idx] = probe_cycle;
        store_written_at.delete(dut.u_desc_store.wr_idx);
      end
      for (int p = 0; p < 2; p++) begin
        bit        write;
        bit [11:0] index;
        write = (p == 0) ? (dut.u_desc_store.pair[0].sram_ce & dut.u_desc_store.pair[0].sram_we)
                         : (dut.u_desc_store.pair[1].sram_ce & dut.u_desc_store.pair[1].sram_we);
        index = (p == 0) ? {dut.u_desc_store.pair[0].sram_addr, 1'b0} : {dut.u_desc_store.pair[1].sram_addr, 1'b1};
        if (write && store_issued_at.exists(index)) begin
          store_written_at[index] = probe_cycle;
          if (probe_cycle - store_issued_at[index] > write_wait_worst) write_wait_worst = probe_cycle - store_issued_at[index];
        end
      end
      if (dut.u_desc_store.rd_valid) begin
        bit [11:0] index;
        index = dut.u_desc_store.rd_idx;
        if (!store_written_at.exists(index)) begin
          fail($sformatf("descriptor %0d read before its write reached the macros", index));
        end else begin
          if (probe_cycle - store_written_at[index] < store_margin) begin
            fail($sformatf("descriptor %0d read %0d cycles after its write, margin %0d", index, probe_cycle - store_written_at[index], store_margin));
          end
          if (probe_cycle - store_written_at[index] < read_margin_least) read_margin_least = probe_cycle - store_written_at[index];
          if (probe_cycle - store_issued_at[index] < read_after_issue_least) read_after_issue_least = probe_cycle - store_issued_at[index];
        end
      end
    end
  end

  task automatic report_probes();
    $display("SMOKE probe longest DONE outbox occupancy %0d cycles, most add tracker rows in use %0d, most issued %0d",
             outbox_wait_worst, rows_used_most, rows_issued_most);
    $display("SMOKE probe add commits whose DONE came first %0d, add commits that met a busy DONE outbox %0d, slots delivered after the DONE %0d",
             done_before_placed, deliveries_held, deliveries_unused);
    $display("SMOKE probe longest descriptor write wait %0d cycles, least read after the write %0d cycles, least read after issue %0d cycles",
             write_wait_worst, read_margin_least, read_after_issue_least);
  endtask
`endif

  // ===========================================================================
  // Tests
  // ===========================================================================

  bit [31:0] tag_in_bank [4];
  bit [31:0] second_tag_in_bank [4];
  int        latency_cycles;

  task automatic pick_tags();
    int found [4];
    for (int b = 0; b < 4; b++) found[b] = 0;
    for (bit [31:0] t = 32'h1000; t < 32'h1100; t++) begin
      int b;
      b = hash_bank(t);
      if (found[b] == 0) tag_in_bank[b] = t;
      if (found[b] == 1) second_tag_in_bank[b] = t;
      found[b]++;
    end
  endtask

  task automatic test_registers();
    expect_register(12'h000, 32'h4F514D01, "ID");
    expect_register(12'h004, 32'h0008_4000 | 32'(entries_per_bank), "CONFIG");
    begin
      bit [31:0] rdata;
      control(1'b1, 12'h008, 32'hA5A5_1234, rdata);
    end
    expect_register(12'h008, 32'hA5A5_1234, "SCRATCH");
    expect_register(12'h030, 32'(entries_per_bank), "BANK_FREE0");
    expect_register(12'h050, 32'd0, "POOL");
    expect_register(12'h0FC, 32'd0, "unlisted address");
  endtask

  task automatic test_order_and_latency();
    bit [77:0] d [4];
    realtime   when;
    // Four entries of one flow, DONE in reverse order
    for (int k = 0; k < 4; k++) begin
      d[k] = new_desc();
      work_add(d[k], tag_in_bank[1], 2'd0, 5'(k));
    end
    wait_cycles(30);
    for (int k = 3; k >= 0; k--) begin
      done(d[k]);
      wait_cycles(3);
    end
    wait_drained(200);

    // One lone entry at the head of its flow
    d[0] = new_desc();
    work_add(d[0], tag_in_bank[2], 2'd0, 5'd9);
    wait_cycles(30);
    begin
      entry_t e;
      e = entries[d[0]];
      e.done_sent = 1'b1;
      entries[d[0]] = e;
    end
    core_request(5'd9, 2'd1, 2'd0, 32'd0, when);
    wait_drained(100);
    latency_cycles = $rtoi((egress_time[d[0]] - when) / PERIOD + 0.5);
    $display("SMOKE latency %0d cycles from the DONE transfer to eg_valid", latency_cycles);
    if (latency_cycles > 12) fail("release latency above 12 cycles");
  endtask

  task automatic test_untagged_and_atomic();
    bit [77:0] head;
    bit [77:0] loose;
    bit [77:0] atomic;
    realtime   when;
    int        count_before;
    // UNTAGGED entry behind nothing, released while a tagged head waits
    head  = new_desc();
    loose = new_desc();
    work_add(head, tag_in_bank[0], 2'd0, 5'd4);
    work_add(loose, tag_in_bank[0], 2'd2, 5'd5);
    wait_cycles(30);
    done(loose);
    wait_cycles(30);
    if (entries.exists(loose)) fail("UNTAGGED entry not released at once");
    // ATOMIC entry behind the head gets its response only once head
    atomic = new_desc();
    count_before = response_count[6];
    work_add(atomic, tag_in_bank[0], 2'd1, 5'd6);
    wait_cycles(40);
    if (response_count[6] != count_before) fail("ATOMIC response before the entry was head");
    done(head);
    wait_cycles(40);
    if (response_count[6] != count_before + 1) fail("ATOMIC response missing once head");
    done(atomic);
    wait_drained(100);
  endtask

  task automatic test_switches();
    bit [77:0] first;
    bit [77:0] second;
    bit [77:0] third;
    realtime   when;
    int        count_before;
    // Cross-bank move: the second entry of a flow switches to a tag of another bank
    first  = new_desc();
    second = new_desc();
    work_add(first, tag_in_bank[3], 2'd0, 5'd12);
    work_add(second, tag_in_bank[3], 2'd0, 5'd13);
    wait_cycles(30);
    count_before = response_count[13];
    core_request(5'd13, 2'd2, 2'd0, tag_in_bank[1], when);
    begin
      entry_t e;
      e = entries[second];
      e.tag = tag_in_bank[1];
      entries[second] = e;
      void'(flow[tag_in_bank[3]].pop_back());
      flow[tag_in_bank[1]].push_back(second);
    end
    wait_cycles(40);
    if (response_count[13] != count_before) fail("move completed before the entry was head");
    done(first);
    wait_cycles(60);
    if (response_count[13] != count_before + 1) fail("cross-bank move gave no response");
    done(second);
    wait_drained(100);

    // Same-bank relink behind a waiting head of the new tag
    first  = new_desc();
    second = new_desc();
    third  = new_desc();
    work_add(first, second_tag_in_bank[2], 2'd0, 5'd16);
    work_add(second, tag_in_bank[2], 2'd0, 5'd17);
    wait_cycles(30);
    count_before = response_count[17];
    core_request(5'd17, 2'd2, 2'd0, second_tag_in_bank[2], when);
    begin
      entry_t e;
      e = entries[second];
      e.tag = second_tag_in_bank[2];
      entries[second] = e;
      void'(flow[tag_in_bank[2]].pop_back());
      flow[second_tag_in_bank[2]].push_back(second);
    end
    wait_cycles(40);
    if (response_count[17] != count_before + 1) fail("same-bank relink gave no response");
    done(second);
    wait_cycles(40);
    if (!entries.exists(second)) fail("relinked entry released ahead of the head of its new flow");
    done(first);
    wait_drained(100);

    // Same tag, ORDERED to ATOMIC: response once head
    first  = new_desc();
    second = new_desc();
    work_add(first, tag_in_bank[0], 2'd0, 5'd20);
    work_add(second, tag_in_bank[0], 2'd0, 5'd21);
    wait_cycles(30);
    count_before = response_count[21];
    core_request(5'd21, 2'd2, 2'd1, tag_in_bank[0], when);
    wait_cycles(40);
    if (response_count[21] != count_before) fail("retype answered before head");
    done(first);
    wait_cycles(40);
    if (response_count[21] != count_before + 1) fail("retype gave no response once head");
    // Same tag, ATOMIC to ORDERED: response at once
    core_request(5'd21, 2'd2, 2'd0, tag_in_bank[0], when);
    wait_cycles(20);
    if (response_count[21] != count_before + 2) fail("ATOMIC to ORDERED gave no response at once");
    // Switch to UNTAGGED, then DONE
    core_request(5'd21, 2'd2, 2'd2, 32'h0, when);
    begin
      entry_t e;
      e = entries[second];
      e.kind = 2'd2;
      entries[second] = e;
      void'(flow[tag_in_bank[0]].pop_back());
    end
    wait_cycles(40);
    if (response_count[21] != count_before + 3) fail("switch to UNTAGGED gave no response");
    done(second);
    wait_drained(100);
  endtask

  task automatic test_errors();
    bit [77:0] held;
    realtime   when;
    // DONE from a core that holds nothing, and an opcode 0
    core_request(5'd30, 2'd1, 2'd0, 32'd0, when);
    core_request(5'd30, 2'd0, 2'd0, 32'd0, when);
    // SWITCH while a response is owed, and a type 3 SWITCH
    held = new_desc();
    work_add(held, tag_in_bank[0], 2'd0, 5'd24);
    work_add(new_desc(), tag_in_bank[0], 2'd1, 5'd25);
    wait_cycles(30);
    core_request(5'd25, 2'd2, 2'd0, tag_in_bank[1], when);
    // The DONE of core 25 is held until its head response goes out
    foreach (entries[d]) begin
      if (entries[d].core == 5'd25) begin
        entry_t e;
        e = entries[d];
        e.done_sent = 1'b1;
        entries[d] = e;
      end
    end
    core_request(5'd25, 2'd1, 2'd0, 32'd0, when);
    core_request(5'd24, 2'd2, 2'd3, tag_in_bank[2], when);
    begin
      entry_t e;
      e = entries[held];
      e.kind = 2'd2;
      entries[held] = e;
      void'(flow[tag_in_bank[0]].pop_front());
    end
    wait_cycles(40);
    done(held);
    wait_drained(200);
    expect_register(12'h020, 32'd1, "ERR_IDLE");
    expect_register(12'h024, 32'd1, "ERR_SWITCH");
    expect_register(12'h028, 32'd1, "ERR_TYPE");
    expect_register(12'h02C, 32'd1, "ERR_OPCODE");
  endtask

  // Random adds, switches to private tags and DONEs on a few flows in every
  // bank, with egress stalls. More than 4096 adds, so indices come back
  // through the free-index memory.
  int random_type_errors;
  int random_switches;

  task automatic test_random(input int packets, input int reuse_gap, input int hold_time);
    bit [77:0] held_desc [32];
    bit        core_held [32];
    bit        transferred [32];
    int        free_since [32];
    int        added_at [32];
    bit        rsp_due [32];
    int        rsp_seen [32];
    bit        switched [32];
    int        sent;
    int        now;
    bit [31:0] tags [8];
    for (int b = 0; b < 4; b++) begin
      tags[2*b]     = tag_in_bank[b];
      tags[2*b + 1] = second_tag_in_bank[b];
    end
    for (int c = 0; c < 32; c++) begin
      core_held[c]   = 1'b0;
      transferred[c] = 1'b0;
      free_since[c]  = -100;
    end
    sent = 0;
    now  = 0;
    random_type_errors = 0;
    random_switches    = 0;
    fork
      begin
        while (sent < packets || entries.size() != 0) begin
          @(negedge clk);
          eg_ready = ($urandom_range(0, 3) != 0);
          if (now > 400000) break;
        end
        eg_ready = 1'b1;
      end
      begin
        while (sent < packets) begin
          int c;
          c = $urandom_range(0, 31);
          if (!core_held[c] && now - free_since[c] > reuse_gap) begin
            bit [77:0] d;
            bit [1:0]  kind;
            d    = new_desc();
            kind = 2'($urandom_range(0, 3));
            core_held[c]   = 1'b1;
            transferred[c] = 1'b0;
            held_desc[c]   = d;
            added_at[c]  = now;
            rsp_due[c]   = (kind == 2'd1);
            rsp_seen[c]  = response_count[c];
            switched[c]  = 1'b0;
            if (kind == 2'd3) random_type_errors++;
            work_add(d, tags[$urandom_range(0, 7)], kind, 5'(c));
            transferred[c] = 1'b1;
            sent++;
          end else begin
            @(negedge clk);
          end
        end
      end
      begin
        while (sent < packets || entries.size() != 0) begin
          int c;
          @(negedge clk);
          now++;
          c = $urandom_range(0, 31);
          if (core_held[c] && transferred[c] && now - added_at[c] > hold_time && $urandom_range(0, 3) == 0) begin
            if (!rsp_due[c] || response_count[c] != rsp_seen[c]) begin
              rsp_due[c] = 1'b0;
              if (!switched[c] && $urandom_range(0, 3) == 0) begin
                bit [31:0] target;
                bit [1:0]  kind;
                realtime   when;
                target = fresh_tag($urandom_range(0, 3));
                kind   = 2'($urandom_range(0, 3));
                note_switch(held_desc[c], target, kind);
                switched[c] = 1'b1;
                rsp_due[c]  = 1'b1;
                rsp_seen[c] = response_count[c];
                added_at[c] = now;
                random_switches++;
                if (kind == 2'd3) random_type_errors++;
                core_request(5'(c), 2'd2, kind, target, when);
              end else begin
                core_held[c]  = 1'b0;
                free_since[c] = now;
                done(held_desc[c]);
              end
            end
          end
          if (now > 400000) break;
        end
      end
    join
    wait_drained(1000);
  endtask

  // One bank filled behind a head that is not done, then moves into it
  // through a full pool and one move out of it by exchange. With no move
  // waiting, the bank calls back its slot credits, so adds fill every slot.
  task automatic test_full_bank();
    bit [77:0] stuck;
    bit [77:0] batch [32];
    bit [77:0] movers [12];
    bit [77:0] late;
    int        baseline [13];
    int        filled;
    int        moved;
    int        count_before;
    counts_t   start;
    realtime   when;
    read_counts(start);
    stuck = new_desc();
    work_add(stuck, tag_in_bank[1], 2'd0, 5'd0);
    filled = 1;
    while (filled < entries_per_bank) begin
      int size;
      size = (entries_per_bank - filled < 31) ? entries_per_bank - filled : 31;
      for (int k = 0; k < size; k++) begin
        batch[k] = new_desc();
        work_add(batch[k], tag_in_bank[1], 2'd0, 5'(k + 1));
      end
      wait_cycles(40);
      for (int k = 0; k < size; k++) begin
        done(batch[k]);
      end
      wait_cycles(20);
      filled += size;
    end
    wait_cycles(40);
    expect_register(12'h034, 32'd0, "BANK_FREE1 when full");

    // Core 31's next entry, in bank 0, gets a DONE right after its last one
    // in the full bank.
    late = new_desc();
    work_add(late, tag_in_bank[0], 2'd0, 5'd31);
    wait_cycles(20);
    done(late);

    // Twelve entries of bank 2 switch to tags of bank 1: eight fill the pool
    // and none enters the full bank
    for (int k = 0; k < 12; k++) begin
      movers[k] = new_desc();
      work_add(movers[k], fresh_tag(2), 2'd0, 5'(k + 1));
    end
    wait_cycles(40);
    for (int k = 0; k <= 12; k++) begin
      baseline[k] = response_count[k];
    end
    for (int k = 0; k < 12; k++) begin
      bit [31:0] target;
      target = fresh_tag(1);
      note_switch(movers[k], target, 2'd0);
      core_request(5'(k + 1), 2'd2, 2'd0, target, when);
    end
    wait_cycles(80);
    expect_register(12'h050, 32'd8, "POOL when full");
    moved = 0;
    for (int k = 1; k <= 12; k++) begin
      moved += response_count[k] - baseline[k];
    end
    if (moved != 0) fail($sformatf("%0d moves completed into a full bank, expected none", moved));

    // The stuck head leaves bank 1 by exchange, and the bank drains
    count_before = baseline[0];
    begin
      bit [31:0] target;
      target = fresh_tag(3);
      note_switch(stuck, target, 2'd0);
      core_request(5'd0, 2'd2, 2'd0, target, when);
    end
    wait_drained_but(13, 20000);
    if (response_count[0] != count_before + 1) fail("exchange move gave no response");
    for (int k = 1; k <= 12; k++) begin
      if (response_count[k] != baseline[k] + 1) fail($sformatf("mover of core %0d gave %0d responses", k, response_count[k] - baseline[k]));
    end
    done(stuck);
    for (int k = 0; k < 12; k++) begin
      done(movers[k]);
    end
    wait_drained(400);
    expect_register(12'h050, 32'd0, "POOL after drain");
    expect_register(12'h034, 32'(entries_per_bank), "BANK_FREE1 after drain");
    expect_deltas(start, 0, 0, 0, 0, 13, "full bank");
  endtask

  task automatic wait_drained_but(input int left, input int limit);
    int waited;
    waited = 0;
    while (entries.size() > left && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (entries.size() > left) fail($sformatf("%0d entries never released", entries.size() - left));
  endtask


  // Control reset alone, in the middle of an access
  task automatic test_control_reset();
    bit [31:0] added_before;
    bit [31:0] rdata;
    control(1'b0, 12'h010, 32'd0, added_before);
    @(negedge ctl_clk);
    ctl_req  = 1'b1;
    ctl_we   = 1'b0;
    ctl_addr = 12'h000;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (2) @(negedge ctl_clk);
    if (ctl_ack) fail("ctl_ack high in control reset");
    repeat (2) @(negedge ctl_clk);
    ctl_req   = 1'b0;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge ctl_clk);
    if (ctl_ack) fail("ctl_ack high after control reset without a request");
    expect_register(12'h000, 32'h4F514D01, "ID after control reset");
    expect_register(12'h010, added_before, "ADDED after control reset");
  endtask

  // Core reset while an acknowledged access is still up: a read keeps the
  // data read before the reset, and a write is not performed again after it
  task automatic hold_through_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge ctl_clk);
    ctl_req   = 1'b1;
    ctl_we    = write;
    ctl_addr  = addr;
    ctl_wdata = wdata;
    while (!ctl_ack) @(negedge ctl_clk);
    rst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (!ctl_ack) fail("acknowledge lost in core reset");
    rdata = ctl_rdata;
    @(negedge ctl_clk);
    ctl_req = 1'b0;
    while (ctl_ack) @(negedge ctl_clk);
  endtask

  task automatic test_reset_during_access();
    bit [31:0] rdata;
    control(1'b1, 12'h008, 32'h1357_9BDF, rdata);
    hold_through_reset(1'b0, 12'h008, 32'd0, rdata);
    if (rdata !== 32'h1357_9BDF) fail($sformatf("read data %h changed in core reset", rdata));
    expect_register(12'h008, 32'd0, "SCRATCH after core reset");
    hold_through_reset(1'b1, 12'h008, 32'h2468_ACE0, rdata);
    expect_register(12'h008, 32'd0, "SCRATCH written before a core reset");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int ready_delay;
    for (int k = 0; k < 6; k++) begin
      work_add(new_desc(), tag_in_bank[k % 4], 2'd0, 5'(k));
    end
    wait_cycles(5);
    rst_n = 1'b0;
    wait_cycles(4);
    if (wa_ready || cc_ready != 8'd0) fail("readies high in reset");
    wait_cycles(12);
    if (eg_valid || rsp_valid != 8'd0) fail("valids high in reset");
    entries.delete();
    flow.delete();
    @(negedge clk);
    rst_n = 1'b1;
    ready_delay = 0;
    while (!(wa_ready && cc_ready == 8'hff)) begin
      @(negedge clk);
      ready_delay++;
    end
    if (ready_delay > 8) fail($sformatf("readies rose %0d cycles after reset", ready_delay));
    begin
      bit [77:0] d;
      d = new_desc();
      work_add(d, tag_in_bank[1], 2'd0, 5'd3);
      wait_cycles(30);
      done(d);
      wait_drained(100);
      if (last_word[89:78] != 12'd0) fail($sformatf("first index after reset %0d, expected 0", last_word[89:78]));
    end
  endtask

  // Work-adds behind a word that waits for its busy core. The word behind,
  // for a free core, belongs to that core from its transfer: the core's
  // SWITCH and DONE apply to it while it still waits in the queue.
  task automatic test_open_at_transfer();
    bit [77:0] older;
    bit [77:0] waiting_word;
    bit [77:0] opened;
    bit [77:0] first;
    bit [77:0] second;
    counts_t   start;
    int        added_before;
    int        added_after;
    int        responses_before;
    realtime   when;
    read_counts(start);
    read_register(12'h010, added_before);
    older = new_desc();
    work_add(older, tag_in_bank[0], 2'd0, 5'd8);
    wait_cycles(30);
    waiting_word = new_desc();
    opened       = new_desc();
    responses_before = response_count[12];
    work_add(waiting_word, fresh_tag(3), 2'd0, 5'd8);
    work_add(opened, fresh_tag(3), 2'd1, 5'd12);
    wait_cycles(2);
    if (wa_ready) fail("input queue shows room with two words waiting");

    // Core 12 owes the ATOMIC response from the transfer, so its SWITCH is
    // refused and its DONE is held
    core_request(5'd12, 2'd2, 2'd0, fresh_tag(1), when);
    done(opened);
    read_register(12'h010, added_after);
    if (added_after - added_before != 3) fail($sformatf("ADDED rose by %0d with two words waiting, expected 3", added_after - added_before));
    wait_cycles(20);
    if (!entries.exists(opened)) fail("entry released while its word waited behind a busy core");

    // The DONE of core 8 frees it for its waiting word, and both words issue
    done(older);
    wait_cycles(60);
    if (response_count[12] != responses_before + 1) fail("ATOMIC entry opened in the queue gave no head response");
    if (entries.exists(opened)) fail("DONE sent while the word waited in the queue was lost");
    done(waiting_word);
    wait_drained(200);

    // Two waiting words of one busy core: the older takes the core when it is
    // freed, and the newer waits for the older's DONE
    older  = new_desc();
    first  = new_desc();
    second = new_desc();
    work_add(older, tag_in_bank[1], 2'd0, 5'd24);
    wait_cycles(30);
    work_add(first, fresh_tag(2), 2'd0, 5'd24);
    work_add(second, fresh_tag(2), 2'd0, 5'd24);
    wait_cycles(10);
    done(older);
    wait_cycles(40);
    if (entries.exists(older)) fail("DONE of a core with two waiting words was lost");
    done(first);
    wait_cycles(40);
    if (entries.exists(first)) fail("DONE after the core was freed did not reach the older waiting word");
    done(second);
    wait_drained(200);
    expect_deltas(start, 0, 1, 0, 0, 0, "opening at the transfer");
  endtask

  // A DONE frees the core at once, before the bank has placed the entry. A
  // later request finds the core idle, and the core can take a new work-add
  // whose DONE waits for the first one's mark.
  task automatic test_done_at_once();
    bit [77:0] first;
    bit [77:0] second;
    bit [77:0] third;
    counts_t   start;
    realtime   when;
    read_counts(start);
    first  = new_desc();
    second = new_desc();
    third  = new_desc();
    work_add(first, tag_in_bank[2], 2'd0, 5'd16);
    done(first);
    core_request(5'd16, 2'd2, 2'd0, fresh_tag(0), when);
    work_add(second, tag_in_bank[2], 2'd0, 5'd16);
    done(second);
    wait_drained(300);

    // The same with the second entry in another bank, whose add may be placed
    // before the first one's
    first  = new_desc();
    second = new_desc();
    work_add(first, tag_in_bank[1], 2'd0, 5'd17);
    done(first);
    work_add(second, tag_in_bank[3], 2'd0, 5'd17);
    done(second);
    work_add(third, tag_in_bank[1], 2'd0, 5'd18);
    done(third);
    wait_drained(300);
    expect_deltas(start, 1, 0, 0, 0, 0, "DONE before the entry was placed");
  endtask

  // A response is owed until it has been on the port. After a same-tag SWITCH
  // answered at once, a retype sent at every edge before the response's edge
  // is refused, and a DONE at the edge after it is applied.
  task automatic test_response_owed();
    bit [77:0] held;
    bit [31:0] tag;
    counts_t   start;
    int        responses_before;
    int        refused;
    realtime   when;
    read_counts(start);
    held = new_desc();
    tag  = fresh_tag(3);
    work_add(held, tag, 2'd0, 5'd28);
    wait_cycles(40);
    responses_before = response_count[28];
    begin
      entry_t e;
      e = entries[held];
      e.done_sent = 1'b1;
      entries[held] = e;
    end
    @(negedge clk);
    cc_valid[7] = 1'b1;
    cc_data[7]  = request_word(5'd28, 2'd2, 2'd0, tag);

    // Retypes until the response
    refused = 0;
    @(negedge clk);
    while (!(rsp_valid[7] && rsp_core[7] == 2'd0) && refused < 16) begin
      cc_data[7] = request_word(5'd28, 2'd2, 2'd1, tag);
      refused++;
      @(negedge clk);
    end

    // The response shows at the falling edge before the edge that takes it,
    // so no request is driven for that edge.
    cc_valid[7] = 1'b0;
    if (refused == 16) fail("same-tag SWITCH not answered within 16 edges");
    if (refused == 0) fail("same-tag SWITCH answered at the next edge, so no SWITCH met an owed response");

    // DONE at the edge after the response
    @(negedge clk);
    cc_valid[7] = 1'b1;
    cc_data[7]  = request_word(5'd28, 2'd1, 2'd0, 32'd0);
    @(negedge clk);
    cc_valid[7] = 1'b0;
    wait_drained(200);
    if (response_count[28] != responses_before + 1) fail($sformatf("same-tag SWITCH gave %0d responses, expected 1", response_count[28] - responses_before));
    $display("SMOKE response owed: %0d SWITCHes sent before the response", refused);

    // A type 3 SWITCH counts ERR_TYPE only when it is accepted
    core_request(5'd28, 2'd2, 2'd3, fresh_tag(0), when);
    held = new_desc();
    work_add(held, fresh_tag(0), 2'd0, 5'd29);
    wait_cycles(40);
    responses_before = response_count[29];
    note_switch(held, 32'd0, 2'd3);
    core_request(5'd29, 2'd2, 2'd3, fresh_tag(0), when);
    wait_cycles(40);
    if (response_count[29] != responses_before + 1) fail("type 3 SWITCH gave no response");
    done(held);
    wait_drained(200);
    expect_deltas(start, 1, refused, 1, 0, 2, "responses owed and type 3 switches");
  endtask

  // Seven SWITCH marks for one bank wait at its crossbar input when a DONE
  // for the head of a flow in that bank arrives: the DONE goes first.
  task automatic test_done_priority();
    bit [77:0] head;
    bit [77:0] behind [8];
    bit [31:0] tag;
    bit [31:0] target [8];
    bit [47:0] words [8];
    int        responses_before [8];
    realtime   when;
    int        latency;
    tag  = fresh_tag(1);
    head = new_desc();
    work_add(head, tag, 2'd0, 5'd0);
    for (int n = 1; n < 8; n++) begin
      behind[n] = new_desc();
      work_add(behind[n], tag, 2'd0, 5'(4 * n));
    end
    wait_cycles(40);
    for (int n = 1; n < 8; n++) begin
      target[n] = fresh_tag(3);
      words[n]  = request_word(5'(4 * n), 2'd2, 2'd0, target[n]);
      responses_before[n] = response_count[4 * n];
      note_switch(behind[n], target[n], 2'd0);
    end
    request_together(8'hFE, words);
    begin
      entry_t e;
      e = entries[head];
      e.done_sent = 1'b1;
      entries[head] = e;
    end
    core_request(5'd0, 2'd1, 2'd0, 32'd0, when);
    wait_cycles(40);
    if (entries.exists(head)) begin
      fail("head not released behind the SWITCH marks");
    end else begin
      latency = $rtoi((egress_time[head] - when) / PERIOD + 0.5);
      $display("SMOKE latency %0d cycles behind seven SWITCH marks", latency);
      if (latency > 12) fail($sformatf("release latency %0d cycles behind SWITCH marks, above 12", latency));
    end
    wait_cycles(80);
    for (int n = 1; n < 8; n++) begin
      if (response_count[4 * n] != responses_before[n] + 1) fail($sformatf("core %0d got no response for its move", 4 * n));
      done(behind[n]);
    end
    wait_drained(300);
  endtask

  // Three work-adds for one core, each DONE sent at the edge right after its
  // work-add and each work-add at the edge after the previous DONE. Every
  // DONE frees the core at once, before the bank has placed the entry.
  task automatic test_three_adds();
    bit [77:0] d [3];
    bit [31:0] tags [3];
    bit [1:0]  kinds [3];
    counts_t   start;
    int        base;
    read_counts(start);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 3; k++) begin
        d[k]     = new_desc();
        tags[k]  = (round == 0) ? tag_in_bank[1] : fresh_tag(k + round);
        kinds[k] = (round == 2) ? 2'd2 : 2'd0;
      end
      @(negedge clk);
      for (int k = 0; k < 3; k++) begin
        int at;
        add_now(d[k], tags[k], kinds[k], 5'd5, at);
        done_now(d[k]);
      end
      wait_drained(300);
    end
    expect_deltas(start, 0, 0, 0, 0, 0, "three quick entries of one core");
  endtask

  // The DONE outbox of a core holds one DONE. All 32 cores send a DONE for
  // bank 1 in four bursts of eight, one core of each port per burst. Port 0
  // takes the fast path and the seven others wait in their outboxes. The
  // crossbar serves them one a cycle in rising core order, because the step
  // begins with a lone grant to core 31, which leaves the round robin at the
  // top. The DONEs of cores 19, 23, 27 and 31 come last and wait 13 to 25
  // cycles. Meanwhile each of these cores gets a new entry in another bank,
  // sends its DONE just after the bank places it, and at once takes a third
  // entry and sends its DONE too.
  int victim_second_at [4];

  task automatic outbox_victim(input int i, input bit [4:0] core, input bit [77:0] second, input bit [77:0] third, input bit [31:0] third_tag);
    int at;
    wait (victim_second_at[i] != 0);
    done_at(victim_second_at[i] + 11, second);
    wa_port.get(1);
    @(negedge clk);
    add_now(third, third_tag, 2'd0, core, at);
    done_now(third);
    wa_port.put(1);
  endtask

  task automatic test_outbox_wait();
    bit [77:0] first [32];
    bit [77:0] second [4];
    bit [77:0] third [4];
    bit [77:0] lead [2];
    bit [31:0] second_tag [4];
    bit [31:0] third_tag [4];
    bit [4:0]  victim [4];
    bit [47:0] words [8];
    counts_t   start;
`ifndef NO_PROBES
    int        held_before;
    held_before = deliveries_held;
`endif
    read_counts(start);

    // Lone grant to core 31, whose DONE loses the fast path to core 27's
    lead[0] = new_desc();
    lead[1] = new_desc();
    work_add(lead[0], fresh_tag(1), 2'd0, 5'd27);
    work_add(lead[1], fresh_tag(1), 2'd0, 5'd31);
    wait_cycles(30);
    for (int n = 0; n < 8; n++) words[n] = 48'd0;
    for (int k = 0; k < 2; k++) begin
      entry_t e;
      e = entries[lead[k]];
      e.done_sent = 1'b1;
      entries[lead[k]] = e;
    end
    words[6] = request_word(5'd27, 2'd1, 2'd0, 32'd0);
    words[7] = request_word(5'd31, 2'd1, 2'd0, 32'd0);
    request_together(8'hC0, words);
    wait_drained(100);

    for (int c = 0; c < 32; c++) begin
      first[c] = new_desc();
      work_add(first[c], fresh_tag(1), 2'd0, 5'(c));
    end
    wait_cycles(60);
    victim = '{5'd19, 5'd23, 5'd27, 5'd31};
    for (int i = 0; i < 4; i++) begin
      second[i]           = new_desc();
      third[i]            = new_desc();
      second_tag[i]       = fresh_tag((i % 2 == 0) ? 0 : 2);
      third_tag[i]        = fresh_tag((i % 2 == 0) ? 3 : 0);
      victim_second_at[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 8; n++) begin
        entry_t e;
        e = entries[first[4 * n + k]];
        e.done_sent = 1'b1;
        entries[first[4 * n + k]] = e;
        words[n] = request_word(5'(4 * n + k), 2'd1, 2'd0, 32'd0);
      end
      request_together(8'hFF, words);
    end
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          int at;
          wa_port.get(1);
          @(negedge clk);
          add_now(second[i], second_tag[i], 2'd0, victim[i], at);
          victim_second_at[i] = at;
          wa_port.put(1);
        end
      end
      outbox_victim(0, victim[0], second[0], third[0], third_tag[0]);
      outbox_victim(1, victim[1], second[1], third[1], third_tag[1]);
      outbox_victim(2, victim[2], second[2], third[2], third_tag[2]);
      outbox_victim(3, victim[3], second[3], third[3], third_tag[3]);
    join
    wait_drained(500);
    expect_deltas(start, 0, 0, 0, 0, 0, "DONEs behind a long crossbar wait");
`ifndef NO_PROBES
    $display("SMOKE outbox wait: longest DONE outbox occupancy %0d cycles, add commits that met a busy DONE outbox %0d",
             outbox_wait_worst, deliveries_held - held_before);
    if (deliveries_held == held_before) fail("no add commit met a busy DONE outbox");
`endif
  endtask

  // A work-add waits for its busy core. The core's DONE at edge base frees
  // it, and a same-tag SWITCH from the core follows at edge base + offset.
  // Returns whether the SWITCH counted ERR_IDLE (it found no entry) rather
  // than applying to the waiting work-add's entry. With other_add, a work-add
  // for another core transfers at edge base + 1.
  task automatic window_trial(input int offset, input bit other_add, output bit dropped);
    bit [77:0] older;
    bit [77:0] waiting_word;
    bit [77:0] other;
    bit [31:0] tag;
    counts_t   earlier;
    counts_t   later;
    int        base;
    older        = new_desc();
    waiting_word = new_desc();
    other        = new_desc();
    tag          = fresh_tag(2);
    work_add(older, fresh_tag(1), 2'd0, 5'd20);
    wait_cycles(40);
    work_add(waiting_word, tag, 2'd0, 5'd20);
    wait_cycles(10);
    read_counts(earlier);
    base = edge_count + 3;
    fork
      done_at(base, older);
      request_at(base + offset, 5'd20, 2'd2, 2'd0, tag);
      begin
        if (other_add) add_at(base + 1, other, fresh_tag(3), 2'd0, 5'd21);
      end
    join
    wait_cycles(30);
    read_counts(later);
    dropped = (later[0] - earlier[0] == 1);
    if ((later[0] - earlier[0]) + (later[4] - earlier[4]) != 1) begin
      fail($sformatf("SWITCH at offset %0d neither dropped nor accepted once", offset));
    end
    done(waiting_word);
    if (other_add) done(other);
    wait_drained(300);
  endtask

  // The same for a core whose DONE is held for an owed response: a same-tag
  // SWITCH answered at once at edge base, the DONE at base + 1 and the
  // probing SWITCH at base + 1 + offset. Returns the probe's edge relative
  // to the edge at which the response was on the port.
  task automatic response_trial(input int offset, output bit dropped, output int after_response);
    bit [77:0] older;
    bit [77:0] waiting_word;
    bit [31:0] older_tag;
    bit [31:0] tag;
    counts_t   earlier;
    counts_t   later;
    int        base;
    int        responses;
    int        answered_at;
    older        = new_desc();
    waiting_word = new_desc();
    older_tag    = fresh_tag(1);
    tag          = fresh_tag(2);
    work_add(older, older_tag, 2'd0, 5'd20);
    wait_cycles(40);
    work_add(waiting_word, tag, 2'd0, 5'd20);
    wait_cycles(10);
    read_counts(earlier);
    base = edge_count + 3;
    responses = response_count[20];
    fork
      request_at(base, 5'd20, 2'd2, 2'd0, older_tag);
      done_at(base + 1, older);
      request_at(base + 1 + offset, 5'd20, 2'd2, 2'd0, tag);
      begin
        wait (response_count[20] != responses);
        answered_at = response_edge[20];
      end
    join
    wait_cycles(30);
    read_counts(later);
    after_response = base + 1 + offset - answered_at;
    dropped = (later[0] - earlier[0] == 1);
    if ((later[0] - earlier[0]) + (later[4] - earlier[4]) != 2) begin
      fail($sformatf("probe SWITCH at offset %0d neither dropped nor accepted once", offset));
    end
    done(waiting_word);
    wait_drained(300);
  endtask

  // The window in which a core's requests find no entry although a
  // work-add waits for it. Requests at later edges apply to that entry.
  task automatic test_open_window();
    bit dropped;
    int first_applied;
    int after_response;
    for (int other_add = 0; other_add < 2; other_add++) begin
      string seen;
      seen = "";
      for (int offset = 1; offset <= 4; offset++) begin
        bit expected;
        window_trial(offset, other_add[0], dropped);
        seen = {seen, dropped ? " idle" : " applied"};
        expected = (offset <= 1 + other_add);
        if (dropped != expected) begin
          fail($sformatf("request %0d edges after the freeing DONE %s, expected %s (work-add at the next edge: %0d)",
                         offset, dropped ? "counted ERR_IDLE" : "applied", expected ? "ERR_IDLE" : "applied", other_add));
        end
      end
      $display("SMOKE open window after a DONE, work-add at the next edge %0d: edges +1..+4%s", other_add, seen);
    end
    first_applied = 0;
    for (int offset = 1; offset <= 10 && first_applied == 0; offset++) begin
      response_trial(offset, dropped, after_response);
      if (!dropped) first_applied = after_response;
    end
    $display("SMOKE open window after a held DONE: requests apply from %0d edges after the response edge", first_applied);
    if (first_applied != 2) fail($sformatf("requests applied from %0d edges after the response, expected 2", first_applied));
  endtask

  // Latency of a DONE for a lone head entry, sent a given number of edges
  // after its work-add. A DONE that transfers after the edge at which the
  // bank drives the entry's commit event takes the fast path and reaches
  // egress in nine cycles, and one at that edge in at most twelve. The
  // probe gives that edge.
  task automatic test_placed_latency();
    for (int b = 0; b < 4; b++) begin
      string profile;
      profile = "";
      for (int gap = 1; gap <= 20; gap++) begin
        bit [77:0] d;
        int        at;
        int        latency;
        d = new_desc();
        @(negedge clk);
        add_now(d, fresh_tag(b), 2'd0, 5'd9, at);
        if (gap == 1) begin
          done_now(d);
        end else begin
          done_at(at + gap, d);
        end
        wait_drained(100);
        latency = egress_edge[d] - (at + gap);
`ifndef NO_PROBES
        begin
          int after_commit;
          after_commit = at + gap - add_commit_edge[9];
          profile = {profile, $sformatf(" %0d:%0d", after_commit, latency)};
          if (after_commit >= 1 && latency > 9) begin
            fail($sformatf("bank %0d: DONE %0d edges after the commit event took %0d cycles, above 9", b, after_commit, latency));
          end
          if (after_commit >= 0 && latency > 12) begin
            fail($sformatf("bank %0d: DONE at the commit event's edge took %0d cycles, above 12", b, latency));
          end
        end
`else
        profile = {profile, $sformatf(" %0d", latency)};
`endif
      end
      $display("SMOKE latency by DONE offset 1..20 (edges after the commit event:cycles), bank %0d:%s", b, profile);
    end
  endtask

  // A request held high through a control reset of the minimum length starts
  // a new access when the reset ends
  task automatic test_control_level();
    bit [31:0] rdata;
    int        waited;
    @(negedge ctl_clk);
    ctl_req   = 1'b1;
    ctl_we    = 1'b1;
    ctl_addr  = 12'h008;
    ctl_wdata = 32'h5A5A_0F0F;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (8) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    waited = 0;
    while (!ctl_ack && waited < 40) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (!ctl_ack) fail("request held through a control reset was never acknowledged");
    ctl_req = 1'b0;
    while (ctl_ack) @(negedge ctl_clk);
    expect_register(12'h008, 32'h5A5A_0F0F, "SCRATCH written by a request held through a control reset");

    // A request raised during the reset and kept high is performed after it
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (3) @(negedge ctl_clk);
    ctl_req   = 1'b1;
    ctl_we    = 1'b1;
    ctl_addr  = 12'h008;
    ctl_wdata = 32'h0123_4567;
    repeat (5) @(negedge ctl_clk);
    if (ctl_ack) fail("ctl_ack high in control reset");
    ctl_rst_n = 1'b1;
    waited = 0;
    while (!ctl_ack && waited < 40) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (!ctl_ack) fail("request raised in a control reset was never acknowledged");
    ctl_req = 1'b0;
    while (ctl_ack) @(negedge ctl_clk);
    expect_register(12'h008, 32'h0123_4567, "SCRATCH written by a request raised in a control reset");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string only;
  int    quick_gap  = 4;
  int    quick_hold = 0;

  // Runs a test when no single test was asked for, or when it is the one
  task automatic step(input string name, output bit go);
    go = (only == "" || only == name);
    if (go) begin
      $display("SMOKE step %s at %0t", name, $time);
    end
  endtask

  initial begin
    bit [31:0] rdata;
    bit        go;
    if (!$value$plusargs("test=%s", only)) begin
      only = "";
    end
    void'($value$plusargs("gap=%d", quick_gap));
    void'($value$plusargs("hold=%d", quick_hold));
`ifndef NO_PROBES
    void'($value$plusargs("store_margin=%d", store_margin));
`endif
    pick_tags();
    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    outputs_settled = 1'b1;

    step("registers", go);
    test_registers();
    step("order_and_latency", go);
    if (go) test_order_and_latency();
    step("untagged_and_atomic", go);
    if (go) test_untagged_and_atomic();
    step("switches", go);
    if (go) test_switches();
    step("errors", go);
    if (go) test_errors();
    step("random", go);
    if (go) begin
      control(1'b1, 12'h00C, 32'd1, rdata);
      test_random(5000, 30, 40);
      expect_register(12'h010, 32'd5000, "ADDED");
      expect_register(12'h014, 32'd5000, "RELEASED");
      expect_register(12'h01C, 32'd0, "IN_FLIGHT");
      expect_register(12'h020, 32'd0, "ERR_IDLE");
      expect_register(12'h030, 32'(entries_per_bank), "BANK_FREE0");
      expect_register(12'h03C, 32'(entries_per_bank), "BANK_FREE3");
    end
    step("quick", go);
    if (go) begin
      counts_t start;
      read_counts(start);
      test_random(3000, quick_gap, quick_hold);
      expect_deltas(start, 0, 0, random_type_errors, 0, random_switches, "quick random");
    end
    step("open_at_transfer", go);
    if (go) test_open_at_transfer();
    step("done_at_once", go);
    if (go) test_done_at_once();
    step("response_owed", go);
    if (go) test_response_owed();
    step("done_priority", go);
    if (go) test_done_priority();
    step("three_adds", go);
    if (go) test_three_adds();
    step("outbox_wait", go);
    if (go) test_outbox_wait();
    step("open_window", go);
    if (go) test_open_window();
    step("placed_latency", go);
    if (go) test_placed_latency();
    step("full_bank", go);
    if (go) test_full_bank();
    step("core_reset", go);
    if (go) begin
      test_core_reset();
      expect_register(12'h008, 32'd0, "SCRATCH after core reset");
    end
    step("control_reset", go);
    if (go) test_control_reset();
    step("control_level", go);
    if (go) test_control_level();
    step("reset_during_access", go);
    if (go) test_reset_during_access();

`ifndef NO_PROBES
    report_probes();
`endif
    if (errors == 0) begin
      $display("SMOKE PASS released %0d", released);
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
      $error("SMOKE FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL watchdog");
    $error("SMOKE FAIL");
    $finish;
  end

endmodule
