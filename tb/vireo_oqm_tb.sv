// ============================================================================
// vireo_oqm_tb.sv  self-checking testbench of vireo_oqm
// ============================================================================

`timescale 1ns/1ps

module vireo_oqm_tb;

  import oqm_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    CTL_PERIOD    = 4.0;
  localparam real    CTL_OFFSET    = 1.3717;
  localparam int     RESET_ACT     = 16;       // core reset minimum, cycles
  localparam int     CTL_RESET_ACT = 8;        // control reset minimum, ctl cycles
  localparam int     RESET_WINDOW  = 3;        // edges after a reset falls that may still transfer
  localparam int     READY_RISE    = 8;
  localparam int     CTL_TIMEOUT   = 400;

  // core model states
  localparam int CS_IDLE     = 0;
  localparam int CS_ASSIGNED = 1;
  localparam int CS_TAKE     = 2;
  localparam int CS_RESPONSE = 3;
  localparam int CS_THINK    = 4;
  localparam int CS_SENDING  = 5;
  localparam int CS_FINAL    = 6;

  // register map
  localparam bit [11:0] R_ID        = 12'h000;
  localparam bit [11:0] R_CONFIG    = 12'h004;
  localparam bit [11:0] R_SCRATCH   = 12'h008;
  localparam bit [11:0] R_CONTROL   = 12'h00C;
  localparam bit [11:0] R_ADDED     = 12'h010;
  localparam bit [11:0] R_RELEASED  = 12'h014;
  localparam bit [11:0] R_SWITCHES  = 12'h018;
  localparam bit [11:0] R_IN_FLIGHT = 12'h01C;
  localparam bit [11:0] R_ERR_IDLE  = 12'h020;
  localparam bit [11:0] R_ERR_SW    = 12'h024;
  localparam bit [11:0] R_ERR_TYPE  = 12'h028;
  localparam bit [11:0] R_ERR_OP    = 12'h02C;
  localparam bit [11:0] R_BANK_FREE = 12'h030;
  localparam bit [11:0] R_BANK_OVF  = 12'h040;
  localparam bit [11:0] R_POOL      = 12'h050;
  localparam bit [31:0] ID_VALUE    = 32'h4F514D01;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          clk_period;
  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  longint       cyc;
  longint       ctl_cyc;

  logic         wa_valid;
  wire          wa_ready;
  logic [127:0] wa_data;
  logic [7:0]   cc_valid;
  wire  [7:0]   cc_ready;
  logic [47:0]  cc_data [8];
  wire  [7:0]   cc_rsp_valid;
  wire  [1:0]   cc_rsp_core [8];
  wire          eg_valid;
  logic         eg_ready;
  wire  [95:0]  eg_data;
  logic         ctl_req;
  logic         ctl_we;
  logic [11:0]  ctl_addr;
  logic [31:0]  ctl_wdata;
  wire          ctl_ack;
  wire  [31:0]  ctl_rdata;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  vireo_oqm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .wa_valid       (wa_valid),
    .wa_ready       (wa_ready),
    .wa_data        (wa_data),
    .cc0_valid      (cc_valid[0]),
    .cc0_ready      (cc_ready[0]),
    .cc0_data       (cc_data[0]),
    .cc0_rsp_valid  (cc_rsp_valid[0]),
    .cc0_rsp_core   (cc_rsp_core[0]),
    .cc1_valid      (cc_valid[1]),
    .cc1_ready      (cc_ready[1]),
    .cc1_data       (cc_data[1]),
    .cc1_rsp_valid  (cc_rsp_valid[1]),
    .cc1_rsp_core   (cc_rsp_core[1]),
    .cc2_valid      (cc_valid[2]),
    .cc2_ready      (cc_ready[2]),
    .cc2_data       (cc_data[2]),
    .cc2_rsp_valid  (cc_rsp_valid[2]),
    .cc2_rsp_core   (cc_rsp_core[2]),
    .cc3_valid      (cc_valid[3]),
    .cc3_ready      (cc_ready[3]),
    .cc3_data       (cc_data[3]),
    .cc3_rsp_valid  (cc_rsp_valid[3]),
    .cc3_rsp_core   (cc_rsp_core[3]),
    .cc4_valid      (cc_valid[4]),
    .cc4_ready      (cc_ready[4]),
    .cc4_data       (cc_data[4]),
    .cc4_rsp_valid  (cc_rsp_valid[4]),
    .cc4_rsp_core   (cc_rsp_core[4]),
    .cc5_valid      (cc_valid[5]),
    .cc5_ready      (cc_ready[5]),
    .cc5_data       (cc_data[5]),
    .cc5_rsp_valid  (cc_rsp_valid[5]),
    .cc5_rsp_core   (cc_rsp_core[5]),
    .cc6_valid      (cc_valid[6]),
    .cc6_ready      (cc_ready[6]),
    .cc6_data       (cc_data[6]),
    .cc6_rsp_valid  (cc_rsp_valid[6]),
    .cc6_rsp_core   (cc_rsp_core[6]),
    .cc7_valid      (cc_valid[7]),
    .cc7_ready      (cc_ready[7]),
    .cc7_data       (cc_data[7]),
    .cc7_rsp_valid  (cc_rsp_valid[7]),
    .cc7_rsp_core   (cc_rsp_core[7]),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .ctl_req        (ctl_req),
    .ctl_we         (ctl_we),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  oqm_ref_model model;
  string        test_name;
  int           seed;
  longint       max_cycles;
  bit           finished;
  int           entries_per_bank;

  // reset tracking, in clk edges
  bit           in_reset;
  bit           reset_acted;
  longint       reset_rise_edge;
  bit           ready_seen_after_reset;
  bit           ready_checked;
  bit           junk_in_reset;
  longint       reset_fall_cyc;
  bit           ctl_in_reset;
  longint       ctl_reset_fall;
  longint       ctl_reset_rise;

  // work-add channel
  bit           wa_busy;
  bit [127:0]   wa_word;
  int           wa_owner;          // auto core, or -1 for a scripted word
  bit [127:0]   script_word[$];
  longint       script_at[$];
  int           script_accepted;
  int           last_script_eid;

  // core models
  int           core_auto[CORES];
  int           core_state[CORES];
  int           core_eid[CORES];
  int           core_switches_left[CORES];
  int           core_timer[CORES];
  bit           core_req_valid[CORES];
  bit [47:0]    core_req_word[CORES];
  longint       core_req_at[CORES];
  longint       core_req_edge[CORES];
  int           core_req_count[CORES];
  int           cluster_last[CLUSTERS];
  bit           cluster_busy[CLUSTERS];
  int           cluster_core[CLUSTERS];

  // traffic knobs
  bit           dispatch_on;
  longint       dispatch_limit;
  longint       dispatched;
  bit [31:0]    tag_pool[$];
  int           wa_atomic_pct;
  int           wa_untagged_pct;
  int           wa_bad_type_pct;
  int           sw_atomic_pct;
  int           sw_untagged_pct;
  int           sw_same_tag_pct;
  int           third_switch_pct;
  int           think_max;
  int           early_done_pct;
  int           eg_ready_pct;
  bit           eg_ready_spells;
  bit           eg_spell_high;
  int           eg_spell_left;
  bit           eg_hold_low;
  bit           aim_enable;
  int           aim_bank;
  int           aim_set;
  bit           fixed_tag_enable;
  bit [31:0]    fixed_tag;
  int           fixed_type;
  int           switches_min;

  // egress and response monitors
  bit           eg_shown;
  bit [95:0]    eg_shown_word;
  longint       releases;
  longint       release_edges[$];
  longint       responses;

  // control port
  bit           ctl_busy;
  bit           ctl_ack_prev;
  bit [31:0]    ctl_rdata_prev;
  bit           ctl_req_sampled;
  bit           ctl_req_sampled_prev;

  // figures
  real          figure_cpp;
  real          figure_spp;

  // switch storm
  bit           storm_watch;
  int           storm_bank;
  int           storm_cores;
  int           storm_gap;
  longint       storm_end;
  int           storm_state[CORES];
  longint       storm_ready_at[CORES];
  longint       storm_asked[CORES];
  int           storm_answers[CORES];
  longint       storm_longest[CORES];
  bit [21:0]    storm_serial;
  bit [31:0]    storm_random;
  bit           storm_cross;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic bit [31:0] random_tag();
    bit [31:0] tag;
    if (fixed_tag_enable)
      return fixed_tag;
    if (tag_pool.size() > 0)
      tag = tag_pool[$urandom % tag_pool.size()];
    else
      tag = $urandom;
    if (aim_enable)
      tag = tag_aimed(aim_bank, aim_set >= 0 ? aim_set : tag_set(tag), tag);
    return tag;
  endfunction

  function automatic bit [47:0] done_word(int core);
    bit [47:0] word;
    word = {$urandom, $urandom};
    word[1:0] = 2'd1;
    word[3:2] = core[1:0];
    return word;
  endfunction

  function automatic bit [47:0] switch_word(int core, bit [31:0] tag, int kind);
    bit [47:0] word;
    word = {$urandom, $urandom};
    word[1:0] = 2'd2;
    word[3:2] = core[1:0];
    word[5:4] = kind[1:0];
    word[37:6] = tag;
    return word;
  endfunction

  function automatic bit [127:0] wa_word_for(int core, bit [31:0] tag, int kind, int eid);
    bit [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[19:0] = eid[19:0];
    word[109:78] = tag;
    word[111:110] = kind[1:0];
    word[116:112] = core[4:0];
    return word;
  endfunction

  function automatic int pick_wa_type();
    int r;
    r = int'($urandom % 100);
    if (r < wa_bad_type_pct)
      return 3;
    if (r < wa_bad_type_pct + wa_untagged_pct)
      return UNTAGGED;
    if (r < wa_bad_type_pct + wa_untagged_pct + wa_atomic_pct)
      return ATOMIC;
    return ORDERED;
  endfunction

  function automatic int pick_switch_type();
    int r;
    r = int'($urandom % 100);
    if (r < sw_untagged_pct)
      return UNTAGGED;
    if (r < sw_untagged_pct + sw_atomic_pct)
      return ATOMIC;
    return ORDERED;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    cyc = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.8928;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (clk)
        cyc = cyc + 1;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    ctl_cyc = 0;
    #(CTL_OFFSET);
    forever begin
      #(CTL_PERIOD / 2.0);
      ctl_clk = ~ctl_clk;
      if (ctl_clk)
        ctl_cyc = ctl_cyc + 1;
    end
  end

  // ==========================================================================
  // Central clk process
  // ==========================================================================
  //
  // Runs at the falling edge. Outputs read here hold until the next rising
  // edge, and inputs driven here are what that edge samples, so every event
  // is labelled with the coming rising edge.

  always @(negedge clk) begin : central
    longint    edge_now;
    bit        wa_fire;
    bit [7:0]  cc_fire;
    bit        eg_fire;
    bit [47:0] cc_word [8];
    int        eid;
    bit        judge;

    edge_now = cyc + 1;

    // core reset tracking; the first three edges after the fall may still transfer
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_acted = 0;

        // rst_n may fall in this very time step, before its own process ran
        if (reset_fall_cyc < reset_rise_edge)
          reset_fall_cyc = cyc;

        drop_traffic();
        model.reset_domain(edge_now);
      end
      if (edge_now > reset_fall_cyc + RESET_WINDOW)
        reset_acted = 1;
      if (model.trace && edge_now <= reset_fall_cyc + RESET_WINDOW + 3)
        $display("%0d reset edge %0d after the fall: wa_ready %b ccN_ready %h", edge_now,
                 edge_now - reset_fall_cyc, wa_ready, cc_ready);
    end
    else if (in_reset) begin
      in_reset = 0;
      reset_rise_edge = edge_now;
      ready_seen_after_reset = 0;
      ready_checked = 0;
    end
    judge = !in_reset && reset_rise_edge > 0;

    // outputs while in reset
    if (in_reset && reset_acted) begin
      if (wa_ready !== 1'b0)
        fail("reset (5.2): wa_ready high while the core clock domain is in reset");
      if (cc_ready !== 8'h00)
        fail($sformatf("reset (5.2): ccN_ready %02h while the core clock domain is in reset", cc_ready));
      if (eg_valid !== 1'b0)
        fail("reset (5.2): eg_valid high while the core clock domain is in reset");
      if (cc_rsp_valid !== 8'h00)
        fail($sformatf("reset (5.2): ccN_rsp_valid %02h while the core clock domain is in reset", cc_rsp_valid));
    end

    // no unknown output once the reset has acted
    if (judge || (in_reset && reset_acted)) begin
      if ($isunknown({wa_ready, cc_ready, cc_rsp_valid, eg_valid}))
        fail("ports (1): unknown value on wa_ready, ccN_ready, ccN_rsp_valid or eg_valid after reset");
      if (eg_valid === 1'b1 && $isunknown(eg_data))
        fail($sformatf("egress (2.3): eg_data %h has unknown bits", eg_data));
      for (int k = 0; k < CLUSTERS; k++)
        if (cc_rsp_valid[k] === 1'b1 && $isunknown(cc_rsp_core[k]))
          fail($sformatf("response (3.6): cc%0d_rsp_core unknown", k));
    end

    // readiness after reset
    if (judge && !ready_checked) begin
      if (wa_ready === 1'b1 && cc_ready === 8'hff)
        ready_seen_after_reset = 1;
      if (edge_now - reset_rise_edge >= READY_RISE + 1) begin
        ready_checked = 1;
        if (!ready_seen_after_reset)
          fail($sformatf("reset (5.2): wa_ready and ccN_ready not high within %0d cycles after rst_n rose", READY_RISE));
      end
    end
    if (judge && ready_checked && cc_ready !== 8'hff)
      fail($sformatf("core port (3.3): ccN_ready %02h outside reset", cc_ready));

    // switch storm cores, before the ports are driven
    if (judge && storm_watch)
      storm_step(edge_now);

    // drive the inputs for the coming edge
    drive_inputs(edge_now);

    // transfers at the coming edge
    wa_fire = wa_valid && wa_ready === 1'b1;
    for (int k = 0; k < CLUSTERS; k++) begin
      cc_fire[k] = cc_valid[k] && cc_ready[k] === 1'b1;
      cc_word[k] = cc_data[k];
    end
    eg_fire = eg_valid === 1'b1 && eg_ready;

    if (judge) begin
      // responses
      for (int k = 0; k < CLUSTERS; k++)
        if (cc_rsp_valid[k] === 1'b1) begin
          responses++;
          model.on_response(k, int'(cc_rsp_core[k]), edge_now);
        end

      // egress word, shown and held until its transfer
      if (eg_valid === 1'b1) begin
        if (eg_shown) begin
          if (eg_data !== eg_shown_word)
            fail("egress (1): eg_data changed before its transfer");
        end
        else begin
          eg_shown = 1;
          eg_shown_word = eg_data;
          releases++;
          release_edges.push_back(edge_now);
          model.on_egress_shown(eg_data, edge_now);
        end
      end
      else if (eg_shown)
        fail("egress (1): eg_valid fell before its transfer");

      // work-add
      if (wa_fire) begin
        eid = model.on_wa(wa_data, edge_now);
        wa_accepted(eid);
      end

      // core requests
      for (int k = 0; k < CLUSTERS; k++)
        if (cc_fire[k]) begin
          model.on_request(k, cc_word[k], edge_now);
          request_sent(k, edge_now);
        end

      if (eg_fire) begin
        model.on_egress_transfer(eg_shown_word, edge_now);
        eg_shown = 0;
      end
      model.note_egress_ready(eg_ready, edge_now);
    end
    else if (in_reset && reset_acted && (wa_fire || cc_fire != 0 || eg_fire))
      fail("reset (5.2): a transfer took place while the core clock domain was in reset");

    model.tick(edge_now);
    if (judge)
      step_cores(edge_now);

    scan_en = 1'b0;
    scan_in = $urandom;
  end

  always @(negedge rst_n)
    reset_fall_cyc = cyc;

  // ==========================================================================
  // Input drivers
  // ==========================================================================

  function automatic void drop_traffic();
    wa_busy = 0;
    wa_owner = -1;
    script_word.delete();
    script_at.delete();
    for (int c = 0; c < CORES; c++) begin
      core_req_valid[c] = 0;
      core_state[c] = CS_IDLE;
      core_eid[c] = -1;
    end
    for (int k = 0; k < CLUSTERS; k++)
      cluster_busy[k] = 0;
    eg_shown = 0;
  endfunction

  function automatic void drive_inputs(longint edge_now);
    int c;
    int kind;

    // junk while the domain is in reset
    if (in_reset) begin
      if (junk_in_reset) begin
        wa_valid = $urandom % 2;
        wa_data = {$urandom, $urandom, $urandom, $urandom};
        wa_data[19:0] = 20'hfffff;
        for (int k = 0; k < CLUSTERS; k++) begin
          cc_valid[k] = $urandom % 2;
          cc_data[k] = {$urandom, $urandom};
        end
        eg_ready = $urandom % 2;
      end
      else begin
        wa_valid = 0;
        cc_valid = 0;
        eg_ready = 1;
      end
      return;
    end

    // work-add: scripted words first, then the dispatcher
    if (!wa_busy) begin
      if (script_word.size() > 0 && script_at[0] <= edge_now) begin
        wa_word = script_word.pop_front();
        void'(script_at.pop_front());
        wa_word[19:0] = model.next_eid();
        wa_owner = -1;
        wa_busy = 1;
      end
      else if (dispatch_on && dispatched < dispatch_limit) begin
        c = pick_idle_core();
        if (c >= 0) begin
          kind = fixed_tag_enable ? fixed_type : pick_wa_type();
          wa_word = wa_word_for(c, random_tag(), kind, model.next_eid());
          wa_owner = c;
          wa_busy = 1;
          core_state[c] = CS_ASSIGNED;
          dispatched++;
        end
      end
    end
    wa_valid = wa_busy;
    wa_data = wa_busy ? wa_word : {$urandom, $urandom, $urandom, $urandom};

    // core ports: one request of the cluster's four cores, oldest turn first
    for (int k = 0; k < CLUSTERS; k++) begin
      if (!cluster_busy[k]) begin
        for (int i = 1; i <= 4; i++) begin
          c = k * 4 + (cluster_last[k] + i) % 4;
          if (core_req_valid[c] && core_req_at[c] <= edge_now) begin
            cluster_busy[k] = 1;
            cluster_core[k] = c;
            cluster_last[k] = c % 4;
            break;
          end
        end
      end
      cc_valid[k] = cluster_busy[k];
      cc_data[k] = cluster_busy[k] ? core_req_word[cluster_core[k]] : {$urandom, $urandom};
    end

    // egress ready, throttled alone or in spells between spells of full rate
    if (eg_ready_spells) begin
      if (eg_spell_left > 0)
        eg_spell_left--;
      else begin
        eg_spell_high = !eg_spell_high;
        eg_spell_left = urange(20, 120);
      end
    end
    if (eg_hold_low)
      eg_ready = 0;
    else if (eg_ready_spells && eg_spell_high)
      eg_ready = 1;
    else
      eg_ready = chance(eg_ready_pct);
  endfunction

  function automatic int pick_idle_core();
    int start;
    int c;
    start = urange(0, CORES - 1);
    for (int i = 0; i < CORES; i++) begin
      c = (start + i) % CORES;
      if (core_auto[c] != 0 && core_state[c] == CS_IDLE && model.core_free(c))
        return c;
    end
    return -1;
  endfunction

  function automatic void wa_accepted(int eid);
    int c;
    wa_busy = 0;
    if (wa_owner >= 0) begin
      c = wa_owner;
      core_eid[c] = eid;
      core_state[c] = CS_TAKE;
      core_switches_left[c] = switches_min + (chance(third_switch_pct) ? 1 : 0);
    end
    else begin
      script_accepted++;
      last_script_eid = eid;
    end
    wa_owner = -1;
  endfunction

  function automatic void request_sent(int k, longint edge_now);
    int c;
    c = cluster_core[k];
    cluster_busy[k] = 0;
    core_req_valid[c] = 0;
    core_req_edge[c] = edge_now;
    core_req_count[c]++;
    if (core_auto[c] != 0 && core_state[c] == CS_SENDING)
      core_state[c] = CS_RESPONSE;
    else if (core_auto[c] != 0 && core_state[c] == CS_FINAL)
      core_state[c] = CS_IDLE;
  endfunction

  // ==========================================================================
  // Core models
  // ==========================================================================

  function automatic void step_cores(longint edge_now);
    int        eid;
    int        kind;
    bit [31:0] tag;
    for (int c = 0; c < CORES; c++) begin
      if (core_auto[c] == 0)
        continue;
      eid = core_eid[c];
      case (core_state[c])
        CS_TAKE: begin
          if (model.held(eid) && edge_now > model.e_accepted[eid]) begin
            if (model.owes(eid)) begin
              core_state[c] = CS_RESPONSE;
              if (chance(early_done_pct) && core_switches_left[c] > 0) begin
                core_switches_left[c] = 0;
                send_done(c, edge_now);
              end
            end
            else begin
              core_state[c] = CS_THINK;
              core_timer[c] = urange(0, think_max);
            end
          end
        end
        CS_RESPONSE: begin
          if (!model.owes(eid)) begin
            core_state[c] = CS_THINK;
            core_timer[c] = urange(0, think_max);
          end
        end
        CS_THINK: begin
          if (core_timer[c] > 0)
            core_timer[c]--;
          else if (core_switches_left[c] > 0) begin
            core_switches_left[c]--;
            if (chance(sw_same_tag_pct) && is_tagged(model.e_type[eid])) begin
              tag = model.e_tag[eid];
              kind = model.e_type[eid] == ORDERED ? ATOMIC : ORDERED;
            end
            else begin
              tag = random_tag();
              kind = pick_switch_type();
            end
            core_req_word[c] = switch_word(c, tag, kind);
            core_req_at[c] = 0;
            core_req_valid[c] = 1;
            core_state[c] = CS_SENDING;
          end
          else
            send_done(c, edge_now);
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void send_done(int c, longint edge_now);
    core_req_word[c] = done_word(c);
    core_req_at[c] = 0;
    core_req_valid[c] = 1;
    core_state[c] = CS_FINAL;
  endfunction

  // ==========================================================================
  // Directed traffic
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Queue a work-add and wait until the port takes it
  task automatic add(input int core, input bit [31:0] tag, input int kind, output int eid);
    add_at(core, tag, kind, 0, eid);
  endtask

  task automatic add_at(input int core, input bit [31:0] tag, input int kind, input longint at_edge, output int eid);
    int     target;
    longint start;
    target = script_accepted + script_word.size() + (wa_busy && wa_owner < 0 ? 1 : 0) + 1;
    script_word.push_back(wa_word_for(core, tag, kind, 0));
    script_at.push_back(at_edge);
    start = cyc;
    while (script_accepted < target) begin
      @(posedge clk);
      if (cyc - start > 20000) begin
        fail($sformatf("work-add (3.2): work-add for core %0d not accepted", core));
        break;
      end
    end
    eid = last_script_eid;
  endtask

  // Queue a work-add without waiting
  function automatic void add_later(int core, bit [31:0] tag, int kind, longint at_edge);
    script_word.push_back(wa_word_for(core, tag, kind, 0));
    script_at.push_back(at_edge);
  endfunction

  task automatic wait_script_empty(int limit);
    longint start;
    start = cyc;
    while (script_word.size() > 0 || (wa_busy && wa_owner < 0)) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail("work-add (3.2): scripted work-adds not accepted in time");
        break;
      end
    end
  endtask

  task automatic request(input int core, input bit [47:0] word, input longint at_edge, output longint sent_edge);
    longint start;
    int     count;
    start = cyc;
    while (core_req_valid[core]) begin
      @(posedge clk);
      if (cyc - start > 5000) begin
        fail($sformatf("bench: request slot of core %0d stuck", core));
        break;
      end
    end
    count = core_req_count[core];
    core_req_word[core] = word;
    core_req_at[core] = at_edge;
    core_req_valid[core] = 1;
    while (core_req_count[core] == count) begin
      @(posedge clk);
      if (cyc - start > 5000) begin
        fail($sformatf("core port (3.3): request of core %0d not accepted", core));
        break;
      end
    end
    sent_edge = core_req_edge[core];
  endtask

  function automatic void request_later(int core, bit [47:0] word, longint at_edge);
    core_req_word[core] = word;
    core_req_at[core] = at_edge;
    core_req_valid[core] = 1;
  endfunction

  task automatic done(input int core);
    longint sent;
    request(core, done_word(core), 0, sent);
  endtask

  task automatic switch_to(input int core, input bit [31:0] tag, input int kind);
    longint sent;
    request(core, switch_word(core, tag, kind), 0, sent);
  endtask

  task automatic wait_held(input int eid, input int limit);
    longint start;
    start = cyc;
    while (!model.held(eid)) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("work-add (3.2): entry %0d for core %0d never taken", eid, model.e_core[eid]));
        break;
      end
    end
  endtask

  task automatic wait_response(input int eid, input int limit);
    longint start;
    start = cyc;
    while (model.owes(eid)) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("response (3.6): entry %0d of core %0d got no response", eid, model.e_core[eid]));
        break;
      end
    end
  endtask

  task automatic expect_no_response(input int eid, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (!model.owes(eid)) begin
        fail($sformatf("response (3.6): entry %0d of core %0d answered early", eid, model.e_core[eid]));
        break;
      end
    end
  endtask

  task automatic wait_released(input int eid, input int limit);
    longint start;
    start = cyc;
    while (model.e_shown[eid] < 0) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("release (3.4): entry %0d of core %0d not released", eid, model.e_core[eid]));
        break;
      end
    end
  endtask

  task automatic expect_not_released(input int eid, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (model.e_shown[eid] >= 0) begin
        fail($sformatf("release (3.7): entry %0d of core %0d released while it must wait", eid, model.e_core[eid]));
        break;
      end
    end
  endtask

  // Wait until every done entry is out and nothing is owed
  task automatic drain(input int limit);
    longint start;
    start = cyc;
    while (model.outstanding_done() > 0 || eg_shown) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("release (3.4): %0d done entries not released after %0d cycles", model.outstanding_done(), limit));
        break;
      end
    end
    wait_cycles(40);
  endtask

  // Wait until the dispatcher has handed out a number of packets
  task automatic wait_dispatched(input longint count, input longint limit);
    longint start;
    start = cyc;
    while (dispatched < count) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("work-add (3.2): only %0d of %0d work-adds accepted in %0d cycles", dispatched, count, limit));
        dispatch_on = 0;
        break;
      end
    end
  endtask

  // Hold a core for the test alone
  function automatic void manual_cores();
    for (int c = 0; c < CORES; c++)
      core_auto[c] = 0;
  endfunction

  // Stop new packets and let the automatic cores finish theirs
  task automatic stop_traffic(input int limit);
    longint start;
    bit     busy;
    dispatch_on = 0;
    start = cyc;
    forever begin
      busy = wa_busy;
      for (int c = 0; c < CORES; c++)
        if (core_auto[c] != 0 && (core_state[c] != CS_IDLE || !model.core_free(c)))
          busy = 1;
      if (!busy)
        break;
      @(posedge clk);
      if (cyc - start > limit) begin
        fail("bench: automatic cores did not finish their packets (lost response or release)");
        for (int c = 0; c < CORES; c++)
          if (core_auto[c] != 0 && core_state[c] != CS_IDLE)
            $display("  core %0d state %0d entry %0d", c, core_state[c], core_eid[c]);
        break;
      end
    end
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  task automatic ctl_claim();
    while (ctl_busy)
      @(negedge ctl_clk);
    ctl_busy = 1;
  endtask

  // One four-phase access; the edges bound when the clk side performed it
  task automatic ctl_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output longint request_edge,
                            output longint ack_edge, output bit ok);
    int  n;
    bit  in_core_reset;
    ctl_claim();
    ok = 1;
    rdata = 0;
    @(negedge ctl_clk);
    ctl_we = we;
    ctl_addr = addr;
    ctl_wdata = wdata;
    ctl_req = 1;
    request_edge = cyc;
    in_core_reset = in_reset && reset_acted;
    n = 0;
    forever begin
      @(negedge ctl_clk);
      if (ctl_ack === 1'b1)
        break;
      if (!rst_n || !ctl_rst_n)
        n = 0;
      n++;
      if (n > CTL_TIMEOUT) begin
        fail($sformatf("control (4.1): no acknowledge for address %03h", addr));
        ok = 0;
        break;
      end
    end
    ack_edge = cyc;
    rdata = ctl_rdata;
    if (ok && in_core_reset && (in_reset || reset_rise_edge > ack_edge))
      fail("reset (5.2): control access acknowledged while the core clock domain was in reset");
    @(negedge ctl_clk);
    ctl_req = 0;
    ctl_we = $urandom;
    ctl_addr = $urandom;
    ctl_wdata = $urandom;
    n = 0;
    while (ok && ctl_ack !== 1'b0) begin
      @(negedge ctl_clk);
      n++;
      if (n > CTL_TIMEOUT) begin
        fail("control (4.1): ctl_ack did not fall after ctl_req fell");
        ok = 0;
      end
    end
    ctl_busy = 0;
  endtask

  task automatic ctl_read(input bit [11:0] addr, output bit [31:0] rdata);
    longint request_edge;
    longint ack_edge;
    bit     ok;
    ctl_access(0, addr, $urandom, rdata, request_edge, ack_edge, ok);
  endtask

  task automatic ctl_write(input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    longint    request_edge;
    longint    ack_edge;
    bit        ok;
    ctl_access(1, addr, wdata, rdata, request_edge, ack_edge, ok);
    if (ok && addr[11:2] == R_CONTROL[11:2] && wdata[0])
      model.note_clear(request_edge, ack_edge);
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input string name);
    bit [31:0] rdata;
    ctl_read(addr, rdata);
    if (rdata !== value)
      fail($sformatf("register (4.2): %s read %08h, expected %08h", name, rdata, value));
  endtask

  // Counters against the model, exact when traffic is quiet
  task automatic check_counters();
    bit [11:0] addresses [8];
    int        which [8];
    string     names [8];
    bit [31:0] rdata;
    longint    request_edge;
    longint    ack_edge;
    longint    low;
    longint    high;
    bit        ok;
    addresses = '{R_ADDED, R_RELEASED, R_SWITCHES, R_IN_FLIGHT, R_ERR_IDLE, R_ERR_SW, R_ERR_TYPE, R_ERR_OP};
    which = '{C_ADDED, C_RELEASED, C_SWITCHES, C_FLIGHT, C_IDLE, C_SWITCH, C_TYPE, C_OPCODE};
    names = '{"ADDED", "RELEASED", "SWITCHES", "IN_FLIGHT", "ERR_IDLE", "ERR_SWITCH", "ERR_TYPE", "ERR_OPCODE"};
    for (int i = 0; i < 8; i++) begin
      ctl_access(0, addresses[i], $urandom, rdata, request_edge, ack_edge, ok);
      if (!ok)
        continue;
      model.counter_bounds(which[i], request_edge, ack_edge, low, high);
      if (longint'(rdata) < low || longint'(rdata) > high)
        fail($sformatf("register (4.2): %s read %0d, expected %0d to %0d", names[i], rdata, low, high));
    end
  endtask

  // A status register that may still be settling after moves inside the block
  task automatic expect_status(input bit [11:0] addr, input bit [31:0] value, input string name);
    bit [31:0] rdata;
    longint    start;
    start = cyc;
    ctl_read(addr, rdata);
    while (rdata !== value && cyc - start < 1500) begin
      wait_cycles(50);
      ctl_read(addr, rdata);
    end
    if (rdata !== value)
      fail($sformatf("register (4.2): %s read %0d, expected %0d", name, rdata, value));
  endtask

  task automatic check_bank_status(input int free0, input int free1, input int free2, input int free3,
                                   input int ovf0, input int ovf1, input int ovf2, input int ovf3, input int pool);
    int free [4];
    int ovf [4];
    free = '{free0, free1, free2, free3};
    ovf = '{ovf0, ovf1, ovf2, ovf3};
    if (model.trace)
      $display("%0d bank occupancy %0d %0d %0d %0d, in flight %0d", cyc, model.bank_upper[0], model.bank_upper[1],
               model.bank_upper[2], model.bank_upper[3], model.in_flight());
    for (int b = 0; b < 4; b++) begin
      if (free[b] >= 0)
        expect_status(R_BANK_FREE + 12'(4 * b), free[b], $sformatf("BANK_FREE%0d", b));
      if (ovf[b] >= 0)
        expect_status(R_BANK_OVF + 12'(4 * b), ovf[b], $sformatf("BANK_OVF%0d", b));
    end
    if (pool >= 0)
      expect_status(R_POOL, pool, "POOL");
  endtask

  // ctl_req as the rising edges of ctl_clk see it
  always @(posedge ctl_clk) begin
    ctl_req_sampled_prev <= ctl_req_sampled;
    ctl_req_sampled <= ctl_req;
  end

  // Control port protocol, watched at the falling edge of ctl_clk
  always @(negedge ctl_clk) begin : control_monitor
    if (!ctl_rst_n) begin
      if (!ctl_in_reset) begin
        ctl_in_reset = 1;
        ctl_reset_fall = ctl_cyc;
      end
      if (ctl_cyc - ctl_reset_fall > RESET_WINDOW && ctl_ack !== 1'b0)
        fail("reset (5.3): ctl_ack not low while the control side is in reset");
    end
    else begin
      if (ctl_in_reset) begin
        ctl_in_reset = 0;
        ctl_reset_rise = ctl_cyc;
      end
      if (ctl_reset_rise > 0 && ctl_cyc > ctl_reset_rise + 1) begin
        if ($isunknown(ctl_ack))
          fail("control (4.1): ctl_ack unknown after reset");
        if (ctl_ack === 1'b1 && $isunknown(ctl_rdata))
          fail($sformatf("control (4.1): ctl_rdata %h has unknown bits while ctl_ack is high", ctl_rdata));
        if (ctl_ack === 1'b1 && !ctl_ack_prev && !ctl_req)
          fail("control (4.1): ctl_ack rose without a request");
        if (ctl_ack === 1'b1 && ctl_ack_prev && ctl_rdata !== ctl_rdata_prev)
          fail("control (4.1): ctl_rdata changed while ctl_ack was high");
        if (ctl_ack !== 1'b1 && ctl_ack_prev && ctl_req_sampled && ctl_req_sampled_prev)
          fail("control (4.1, 5.2): ctl_ack fell while ctl_req was still high");
      end
    end
    ctl_ack_prev = ctl_ack === 1'b1;
    ctl_rdata_prev = ctl_rdata;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets at power-up; lengths in cycles of their own clocks
  task automatic power_up(input int clk_cycles, input int ctl_cycles);
    rst_n = 0;
    ctl_rst_n = 0;
    fork
      begin
        repeat (clk_cycles) @(posedge clk);
        #(clk_period * 0.37);
        rst_n = 1;
      end
      begin
        repeat (ctl_cycles) @(posedge ctl_clk);
        #(CTL_PERIOD * 0.21);
        ctl_rst_n = 1;
      end
    join
    wait_cycles(READY_RISE + 4);
  endtask

  task automatic pulse_core_reset(input int clk_cycles, input real phase);
    #(clk_period * phase);
    rst_n = 0;
    #(clk_period * clk_cycles);
    rst_n = 1;
  endtask

  task automatic pulse_ctl_reset(input int ctl_cycles, input real phase);
    #(CTL_PERIOD * phase);
    ctl_rst_n = 0;
    #(CTL_PERIOD * ctl_cycles);
    ctl_rst_n = 1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic void traffic_defaults();
    tag_pool.delete();
    for (int i = 0; i < 1024; i++)
      tag_pool.push_back($urandom);
    wa_atomic_pct = 30;
    wa_untagged_pct = 10;
    wa_bad_type_pct = 0;
    sw_atomic_pct = 35;
    sw_untagged_pct = 10;
    sw_same_tag_pct = 8;
    third_switch_pct = 10;
    think_max = 0;
    early_done_pct = 0;
    eg_ready_pct = 100;
    eg_ready_spells = 0;
    eg_hold_low = 0;
    aim_enable = 0;
    aim_set = -1;
    fixed_tag_enable = 0;
    fixed_tag = 0;
    fixed_type = ORDERED;
    switches_min = 2;
    for (int c = 0; c < CORES; c++)
      core_auto[c] = 1;
  endfunction

  task automatic start_traffic(input longint packets);
    dispatched = 0;
    dispatch_limit = packets;
    dispatch_on = 1;
  endtask

  // --------------------------------------------------------------------------
  // workload: saturating load, two or three switches per packet
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint packets;
    longint window_start;
    longint window_end;
    longint first;
    longint last;
    longint switch_sum;
    longint count;
    if (!$value$plusargs("packets=%d", packets))
      packets = 6000;
    traffic_defaults();
    if ($test$plusargs("unique_tags"))
      tag_pool.delete();
    start_traffic(packets);

    // counters read while traffic runs
    fork
      begin
        while (dispatch_on && dispatched < packets) begin
          wait_cycles(1500);
          check_counters();
        end
      end
    join_none

    wait_dispatched(packets, packets * 12);
    stop_traffic(20000);
    drain(20000);

    // steady window: skip the ramp at both ends
    window_start = packets / 6;
    window_end = packets * 9 / 10 - 1;
    if (release_edges.size() <= window_end) begin
      fail("workload: too few releases for the steady window");
      return;
    end
    first = release_edges[window_start];
    last = release_edges[window_end];
    figure_cpp = real'(last - first) / real'(window_end - window_start);
    switch_sum = 0;
    count = 0;
    for (int i = model.first_after_reset; i < model.entry_count; i++)
      if (model.e_shown[i] >= first && model.e_shown[i] <= last) begin
        switch_sum += model.e_switches[i];
        count++;
      end
    figure_spp = count > 0 ? real'(switch_sum) / real'(count) : 0.0;
    if (window_start < INDICES - 200 && window_end > INDICES + 200)
      $display("workload: %0.3f cycles per packet before the first index reuse, %0.3f after",
               real'(release_edges[INDICES - 100] - first) / real'(INDICES - 100 - window_start),
               real'(last - release_edges[INDICES + 100]) / real'(window_end - INDICES - 100));
    $display("FIGURE cycles_per_packet %0.3f", figure_cpp);
    $display("FIGURE switches_per_packet %0.3f", figure_spp);
    $display("workload: %0d packets released, descriptor indices %0s", releases,
             releases > INDICES ? "issued again from the free list" : "not yet reused");
    if (figure_cpp > 2.0)
      fail($sformatf("rate (3.9): %0.3f cycles per packet, limit 2.0", figure_cpp));
    if (figure_spp < 2.0)
      fail($sformatf("workload: %0.3f switches per packet, expected at least 2.0", figure_spp));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // latency: DONE at the head with nothing else waiting
  // --------------------------------------------------------------------------

  // Marks queued ahead of the head's DONE
  localparam int    AHEAD_DONES    = 0;
  localparam int    AHEAD_SWITCHES = 1;
  localparam int    AHEAD_RETYPES  = 2;
  localparam int    AHEAD_MIXED    = 3;
  localparam int    AHEAD_ROWS     = 4;
  localparam int    AHEAD_HEADS    = 5;
  localparam string AHEAD_NAME [6] = '{"DONEs", "SWITCHes", "RETYPEs", "mixed", "DONEs and tracker rows",
                                       "head switches"};

  // Request of each member
  localparam int MEMBER_DONE   = 0;
  localparam int MEMBER_SWITCH = 1;
  localparam int MEMBER_RETYPE = 2;

  // Flow F of a bank holds a head of core 31, which stays, and members of
  // cores 1, 5, .. 25 (ports 0 to 6). Flow A of the same bank holds the lone
  // entry of core 0. The members send their requests at one edge, and core 0
  // its DONE an offset later, which no other DONE of the bank shares. With
  // AHEAD_ROWS, cores 2, 6, .. 22 also add members and send their DONEs before
  // the slots are known, so their tracker rows send the DONE marks. With
  // AHEAD_HEADS, each member is the lone head of a flow of its own and switches
  // or retypes it, which keeps the engine busy.
  task automatic latency_behind(input int bank, input int mode, input int queued, input int offset,
                                output int latency);
    int        holder;
    int        head;
    int        first_row;
    int        member [7];
    int        kind [7];
    longint    member_at [7];
    longint    base;
    bit [31:0] flow_tag;
    bit [31:0] head_tag;
    bit [31:0] other_tag;
    bit [31:0] member_tag [7];

    // set-up
    flow_tag = tag_in(bank);
    do head_tag = tag_in(bank); while (head_tag == flow_tag);
    do other_tag = tag_in(bank); while (other_tag == flow_tag || other_tag == head_tag);
    add_held(31, flow_tag, ORDERED, holder);
    for (int i = 0; i < queued; i++) begin
      member_tag[i] = flow_tag;
      if (mode == AHEAD_HEADS)
        do member_tag[i] = tag_in(bank); while (member_tag[i] == flow_tag || member_tag[i] == head_tag ||
                                                member_tag[i] == other_tag);
      add_held(4 * i + 1, member_tag[i], ORDERED, member[i]);
    end
    add_held(0, head_tag, ORDERED, head);
    wait_cycles(80);

    // requests; core 0 shares port 0 with core 1
    base = soon(24);
    for (int i = 0; i < queued; i++) begin
      case (mode)
        AHEAD_DONES:    kind[i] = MEMBER_DONE;
        AHEAD_ROWS:     kind[i] = MEMBER_DONE;
        AHEAD_HEADS:    kind[i] = i % 2 == 0 ? MEMBER_SWITCH : MEMBER_RETYPE;
        AHEAD_SWITCHES: kind[i] = MEMBER_SWITCH;
        AHEAD_RETYPES:  kind[i] = MEMBER_RETYPE;
        default:        kind[i] = i % 3 == 0 ? MEMBER_SWITCH : (i % 3 == 1 ? MEMBER_RETYPE : MEMBER_DONE);
      endcase
      member_at[i] = (i == 0 && offset == 0) ? base - 1 : base;
      case (kind[i])
        MEMBER_DONE:    request_later(4 * i + 1, done_word(4 * i + 1), member_at[i]);
        MEMBER_SWITCH:  request_later(4 * i + 1, switch_word(4 * i + 1, other_tag, ORDERED), member_at[i]);
        default:        request_later(4 * i + 1, switch_word(4 * i + 1, member_tag[i], ATOMIC), member_at[i]);
      endcase
    end
    first_row = model.entry_count;
    if (mode == AHEAD_ROWS)
      for (int i = 0; i < 6; i++) begin
        add_later(4 * i + 2, flow_tag, ORDERED, base - 5 + 2 * i);
        request_later(4 * i + 2, done_word(4 * i + 2), base - 3 + 2 * i);
      end
    request_later(0, done_word(0), base + offset);
    for (int i = 0; i < queued; i++)
      wait_request_sent(4 * i + 1, 200);
    if (mode == AHEAD_ROWS)
      for (int i = 0; i < 6; i++)
        wait_request_sent(4 * i + 2, 200);
    wait_request_sent(0, 200);

    // the case as intended
    for (int i = 0; i < queued; i++)
      if (core_req_edge[4 * i + 1] != member_at[i])
        fail($sformatf("bench: request of core %0d at edge %0d, planned %0d", 4 * i + 1,
                       core_req_edge[4 * i + 1], member_at[i]));
    if (core_req_edge[0] != base + offset)
      fail($sformatf("bench: DONE of core 0 at edge %0d, planned %0d", core_req_edge[0], base + offset));
    if (mode == AHEAD_ROWS)
      for (int i = 0; i < 6; i++)
        if (first_row + i >= model.entry_count || model.e_core[first_row + i] != 4 * i + 2 ||
            model.e_accepted[first_row + i] >= core_req_edge[4 * i + 2])
          fail($sformatf("bench: work-add of core %0d not ahead of its DONE", 4 * i + 2));

    // the head's latency
    wait_released(head, 200);
    latency = int'(model.e_shown[head] - core_req_edge[0]);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency (3.9): bank %0d, DONE %0d edges after %0d requests (%s) reached egress after %0d cycles, limit %0d",
                     bank, offset, queued, AHEAD_NAME[mode], latency, LATENCY_LIMIT));

    // release flow F
    done(31);
    for (int i = 0; i < queued; i++)
      if (kind[i] != MEMBER_DONE) begin
        wait_response(member[i], 600);
        done(4 * i + 1);
      end
    drain(2000);
  endtask

  // The model judges the latency; every case here must be one that it judges.
  task automatic latency_case(input int core, input int eid);
    int     judged;
    longint sent;
    judged = model.latency_count;
    request(core, done_word(core), 0, sent);
    wait_released(eid, 200);
    if (model.latency_count != judged + 1)
      fail($sformatf("latency (3.9): DONE of entry %0d at edge %0d was not judged against the limit", eid, sent));
  endtask

  task automatic run_latency();
    int        eid;
    int        filler;
    int        core;
    int        latency;
    bit [31:0] tag;
    traffic_defaults();
    manual_cores();
    for (int i = 0; i < 24; i++) begin
      core = i % CORES;
      tag = tag_aimed(i % 4, urange(0, 255), $urandom);
      add(core, tag, i % 3 == 2 ? UNTAGGED : (i % 3 == 1 ? ATOMIC : ORDERED), eid);
      wait_held(eid, 2000);
      if (model.owes(eid))
        wait_response(eid, 200);
      wait_cycles(urange(20, 40));
      latency_case(core, eid);
      wait_cycles(urange(5, 30));
    end

    // a head's DONE behind the marks of other DONEs of its bank
    for (int queued = 1; queued <= 7; queued++)
      for (int offset = 1; offset <= 8; offset++) begin
        latency_behind((queued + offset) % 4, AHEAD_DONES, queued, offset, latency);
      end
    for (int bank = 0; bank < 4; bank++) begin
      latency_behind(bank, AHEAD_DONES, 7, 2, latency);
    end

    // behind SWITCH, RETYPE and tracker-row marks of its bank, and a busy engine
    for (int mode = AHEAD_SWITCHES; mode <= AHEAD_HEADS; mode++)
      for (int offset = 0; offset <= 8; offset++) begin
        if (offset == 0 && (mode == AHEAD_MIXED || mode == AHEAD_ROWS))
          continue;
        latency_behind((mode + offset) % 4, mode, 7, offset, latency);
      end

    // a head released with a long flow behind it
    tag = $urandom;
    add(0, tag, ORDERED, eid);
    for (int c = 1; c < 6; c++)
      add(c, tag, ORDERED, filler);
    wait_held(filler, 2000);
    wait_cycles(30);
    latency_case(0, eid);
    for (int c = 1; c < 6; c++)
      done(c);
    drain(2000);

    // busy engines and egress losses, as in latency_corner
    for (int bank = 0; bank < 4; bank++)
      latency_corner_in_bank(bank);
    latency_corner_all_banks();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // latency_corner: busy engines and egress losses
  // --------------------------------------------------------------------------

  // Edges of the case, from the victim's DONE
  localparam longint CORNER_SWITCH = -3;
  localparam longint CORNER_OTHERS = 1;
  localparam longint CORNER_PRIME  = -60;

  // The victim is the head of its own flow in bank B (core 0). Core 20 first
  // releases an entry of bank B, so egress last granted bank B. Core 4 then
  // switches another head of bank B to UNTAGGED, whose relink takes the
  // engine's D1 when the victim's DONE would enter it. Cores 8, 12 and 16 send
  // DONEs for heads of the three other banks one edge after the victim's. Had
  // the busy engine held the victim's release a cycle, the three would join
  // the top release queues with it and come first in the round robin. The
  // model judges the victim's latency.
  task automatic latency_corner_in_bank(input int bank);
    int        victim;
    int        relinked;
    int        primer;
    int        other [3];
    int        judged;
    longint    base;
    bit [31:0] victim_tag;
    bit [31:0] relink_tag;
    bit [31:0] prime_tag;

    // set-up
    victim_tag = tag_in(bank);
    do relink_tag = tag_in(bank); while (relink_tag == victim_tag);
    do prime_tag = tag_in(bank); while (prime_tag == victim_tag || prime_tag == relink_tag);
    add_held(0, victim_tag, ORDERED, victim);
    add_held(4, relink_tag, ORDERED, relinked);
    for (int i = 0; i < 3; i++)
      add_held(8 + 4 * i, tag_in((bank + 1 + i) % 4), ORDERED, other[i]);
    add_held(20, prime_tag, ORDERED, primer);
    wait_cycles(80);

    // requests
    base = soon(24 - CORNER_PRIME);
    request_later(20, done_word(20), base + CORNER_PRIME);
    request_later(4, switch_word(4, 32'd0, UNTAGGED), base + CORNER_SWITCH);
    request_later(0, done_word(0), base);
    for (int i = 0; i < 3; i++)
      request_later(8 + 4 * i, done_word(8 + 4 * i), base + CORNER_OTHERS);
    wait_request_sent(20, 200);
    wait_released(primer, 200);
    judged = model.latency_count;
    for (int c = 0; c <= 16; c += 4)
      wait_request_sent(c, 200);
    @(posedge clk);

    // the case as intended
    if (core_req_edge[20] != base + CORNER_PRIME)
      fail($sformatf("bench: DONE of core 20 at edge %0d, planned %0d", core_req_edge[20], base + CORNER_PRIME));
    if (model.e_shown[primer] >= base + CORNER_SWITCH)
      fail($sformatf("bench: entry %0d of bank %0d reached egress at edge %0d, after the SWITCH at %0d",
                     primer, bank, model.e_shown[primer], base + CORNER_SWITCH));
    if (core_req_edge[4] != base + CORNER_SWITCH)
      fail($sformatf("bench: SWITCH of core 4 at edge %0d, planned %0d", core_req_edge[4], base + CORNER_SWITCH));
    if (core_req_edge[0] != base)
      fail($sformatf("bench: DONE of core 0 at edge %0d, planned %0d", core_req_edge[0], base));
    for (int i = 0; i < 3; i++)
      if (core_req_edge[8 + 4 * i] != base + CORNER_OTHERS)
        fail($sformatf("bench: DONE of core %0d at edge %0d, planned %0d", 8 + 4 * i, core_req_edge[8 + 4 * i],
                       base + CORNER_OTHERS));
    if (!model.e_latency_watch[victim])
      fail($sformatf("bench: DONE of entry %0d at edge %0d does not meet the conditions of section 3.9", victim, base));

    // no other release between the primer and the victim
    wait_released(victim, 200);
    for (int i = 0; i < 3; i++)
      wait_released(other[i], 200);
    for (int eid = 0; eid < model.entry_count; eid++)
      if (model.e_shown[eid] > model.e_shown[primer] && model.e_shown[eid] < model.e_shown[victim] &&
          eid != other[0] && eid != other[1] && eid != other[2])
        fail($sformatf("bench: entry %0d reached egress between entries %0d and %0d", eid, primer, victim));
    if (model.latency_count != judged + 1)
      fail($sformatf("bench: %0d DONEs judged against the latency limit, planned 1", model.latency_count - judged));
    $display("latency_corner: bank %0d, DONE of entry %0d at edge %0d reached egress at edge %0d",
             bank, victim, base, model.e_shown[victim]);

    // release the relinked entry
    wait_response(relinked, 600);
    done(4);
    drain(2000);
  endtask

  // Every bank at once: cores 16, 20, 24 and 28 switch a head of banks 0 to 3
  // to UNTAGGED, so that each engine is busy with the relink when the DONEs of
  // cores 0, 4, 8 and 12 for heads of banks 0 to 3 reach it at the same edge.
  // The four releases leave egress one a cycle, and the last of them sets the
  // worst latency of any DONE that meets the conditions of section 3.9.
  task automatic latency_corner_all_banks();
    int        victim [4];
    int        relinked [4];
    int        judged;
    int        worst;
    int        last;
    longint    base;
    bit [31:0] victim_tag [4];
    bit [31:0] relink_tag;

    // set-up
    for (int bank = 0; bank < 4; bank++) begin
      victim_tag[bank] = tag_in(bank);
      do relink_tag = tag_in(bank); while (relink_tag == victim_tag[bank]);
      add_held(4 * bank, victim_tag[bank], ORDERED, victim[bank]);
      add_held(16 + 4 * bank, relink_tag, ORDERED, relinked[bank]);
    end
    wait_cycles(80);

    // requests
    base = soon(24);
    for (int bank = 0; bank < 4; bank++) begin
      request_later(16 + 4 * bank, switch_word(16 + 4 * bank, 32'd0, UNTAGGED), base + CORNER_SWITCH);
      request_later(4 * bank, done_word(4 * bank), base);
    end
    judged = model.latency_count;
    for (int c = 0; c < 32; c += 4)
      wait_request_sent(c, 200);
    @(posedge clk);

    // the case as intended
    for (int bank = 0; bank < 4; bank++) begin
      if (core_req_edge[16 + 4 * bank] != base + CORNER_SWITCH)
        fail($sformatf("bench: SWITCH of core %0d at edge %0d, planned %0d", 16 + 4 * bank,
                       core_req_edge[16 + 4 * bank], base + CORNER_SWITCH));
      if (core_req_edge[4 * bank] != base)
        fail($sformatf("bench: DONE of core %0d at edge %0d, planned %0d", 4 * bank, core_req_edge[4 * bank], base));
      if (!model.e_latency_watch[victim[bank]])
        fail($sformatf("bench: DONE of entry %0d at edge %0d does not meet the conditions of section 3.9",
                       victim[bank], base));
    end

    // four releases, judged by the model
    worst = 0;
    last  = -1;
    for (int bank = 0; bank < 4; bank++) begin
      wait_released(victim[bank], 200);
      if (model.e_shown[victim[bank]] - base > worst) begin
        worst = int'(model.e_shown[victim[bank]] - base);
        last  = bank;
      end
    end
    if (model.latency_count != judged + 4)
      fail($sformatf("bench: %0d DONEs judged against the latency limit, planned 4", model.latency_count - judged));
    $display("latency_corner: four banks, DONEs at edge %0d, last at egress from bank %0d after %0d cycles",
             base, last, worst);

    // release the relinked entries
    for (int bank = 0; bank < 4; bank++) begin
      wait_response(relinked[bank], 600);
      done(16 + 4 * bank);
    end
    drain(2000);
  endtask

  task automatic run_latency_corner();
    traffic_defaults();
    manual_cores();
    for (int bank = 0; bank < 4; bank++)
      latency_corner_in_bank(bank);
    latency_corner_all_banks();
    check_counters();
  endtask

  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  task automatic add_held(input int core, input bit [31:0] tag, input int kind, output int eid);
    add(core, tag, kind, eid);
    wait_held(eid, 4000);
  endtask

  task automatic settle();
    wait_cycles(60);
  endtask

  function automatic bit [31:0] tag_in(int bank);
    return tag_aimed(bank, urange(0, 255), $urandom);
  endfunction

  // Fill one flow with done entries through a group of automatic cores
  task automatic fill_flow(input bit [31:0] tag, input int count, input int first_core, input int last_core);
    int saved_min;
    int saved_third;
    saved_min = switches_min;
    saved_third = third_switch_pct;
    fixed_tag_enable = 1;
    fixed_tag = tag;
    fixed_type = ORDERED;
    switches_min = 0;
    third_switch_pct = 0;
    think_max = 0;
    early_done_pct = 0;
    for (int c = first_core; c <= last_core; c++) begin
      core_auto[c] = 1;
      core_state[c] = CS_IDLE;
    end
    start_traffic(count);
    wait_dispatched(count, count * 20 + 4000);
    stop_traffic(count * 20 + 4000);
    for (int c = first_core; c <= last_core; c++)
      core_auto[c] = 0;
    fixed_tag_enable = 0;
    switches_min = saved_min;
    third_switch_pct = saved_third;
  endtask

  // Send one request at a chosen edge, without waiting
  function automatic longint soon(int cycles);
    return cyc + cycles;
  endfunction

  task automatic wait_request_sent(input int core, input int limit);
    longint start;
    start = cyc;
    while (core_req_valid[core]) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("core port (3.3): request of core %0d not accepted", core));
        break;
      end
    end
  endtask

  // ==========================================================================
  // ordering: same-tag switches, slot reuse, races and responses
  // ==========================================================================

  task automatic ordering_same_tag();
    int        e0;
    int        e1;
    int        e2;
    bit [31:0] tag;

    // head retyped both ways with a later entry waiting
    for (int dir = 0; dir < 2; dir++) begin
      tag = tag_in(dir);
      add_held(0, tag, dir == 0 ? ORDERED : ATOMIC, e1);
      if (model.owes(e1))
        wait_response(e1, 300);
      add_held(5, tag, ORDERED, e2);
      switch_to(0, tag, dir == 0 ? ATOMIC : ORDERED);
      wait_response(e1, 300);
      done(5);
      expect_not_released(e2, 60);
      done(0);
      wait_released(e1, 300);
      wait_released(e2, 300);
    end

    // an entry behind the head: ORDERED to ATOMIC answers only at the head
    tag = tag_in(2);
    add_held(9, tag, ORDERED, e0);
    add_held(0, tag, ORDERED, e1);
    add_held(5, tag, ORDERED, e2);
    switch_to(0, tag, ATOMIC);
    expect_no_response(e1, 80);
    done(5);
    expect_not_released(e2, 40);
    done(9);
    wait_released(e0, 300);
    wait_response(e1, 300);
    expect_not_released(e2, 40);
    done(0);
    wait_released(e1, 300);
    wait_released(e2, 300);

    // an entry behind the head: same tag and type answers at once and stays
    tag = tag_in(3);
    add_held(9, tag, ORDERED, e0);
    add_held(0, tag, ORDERED, e1);
    add_held(5, tag, ORDERED, e2);
    switch_to(0, tag, ORDERED);
    wait_response(e1, 100);
    done(0);
    done(5);
    expect_not_released(e1, 60);
    done(9);
    wait_released(e0, 300);
    wait_released(e1, 300);
    wait_released(e2, 300);

    // ATOMIC head retyped to ORDERED and back while a later entry waits
    tag = tag_in(1);
    add_held(0, tag, ATOMIC, e1);
    wait_response(e1, 300);
    add_held(5, tag, ATOMIC, e2);
    expect_no_response(e2, 40);
    switch_to(0, tag, ORDERED);
    wait_response(e1, 100);
    switch_to(0, tag, ATOMIC);
    wait_response(e1, 300);
    expect_no_response(e2, 30);
    done(0);
    wait_released(e1, 300);
    wait_response(e2, 300);
    done(5);
    wait_released(e2, 300);
  endtask

  // Slots of multi-entry flows reused by lone entries
  task automatic ordering_slot_reuse();
    int        g [3];
    int        h [3];
    int        lone [6];
    int        bank;
    bit [31:0] tag_g;
    bit [31:0] tag_h;
    for (int iter = 0; iter < 8; iter++) begin
      bank = iter % 4;
      tag_g = tag_in(bank);
      tag_h = tag_in(bank);
      for (int i = 0; i < 3; i++)
        add_held(i, tag_g, ORDERED, g[i]);
      for (int i = 0; i < 3; i++)
        add_held(4 + i, tag_h, ORDERED, h[i]);
      if (iter % 2 == 0)
        for (int i = 2; i >= 0; i--)
          done(i);
      else
        for (int i = 0; i < 3; i++)
          done(i);
      for (int i = 0; i < 3; i++)
        wait_released(g[i], 300);
      for (int i = 0; i < 6; i++)
        add_held(8 + i, tag_in(bank), i % 3 == 1 ? ATOMIC : ORDERED, lone[i]);
      done(5);
      done(6);
      for (int i = 0; i < 6; i++) begin
        if (model.owes(lone[i]))
          wait_response(lone[i], 300);
        done(8 + i);
        wait_released(lone[i], 300);
      end
      expect_not_released(h[1], 30);
      done(4);
      for (int i = 0; i < 3; i++)
        wait_released(h[i], 300);
    end
  endtask

  // Back-to-back adds and moves to one new tag, and adds racing a release
  task automatic ordering_races();
    int        first;
    int        eid [8];
    int        move [4];
    int        x;
    int        y;
    longint    at_edge;
    bit [31:0] tag;
    bit [31:0] target;

    // six work-adds of one new tag in consecutive cycles
    for (int round = 0; round < 3; round++) begin
      tag = tag_in(round);
      first = model.next_eid();
      for (int k = 0; k < 6; k++)
        add_later(k * 4 + round, tag, k % 2 == 1 ? ATOMIC : ORDERED, 0);
      wait_script_empty(2000);
      for (int k = 0; k < 6; k++) begin
        eid[k] = first + k;
        wait_held(eid[k], 3000);
      end
      for (int k = 5; k >= 0; k--)
        done(k * 4 + round);
      for (int k = 0; k < 6; k++)
        wait_released(eid[k], 600);
    end

    // four moves from four flows to one new tag in one cycle, with a work-add
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        add_held(k * 4, tag_in(k), ORDERED, move[k]);
      target = tag_in(round + 1);
      at_edge = soon(8);
      for (int k = 0; k < 4; k++)
        request_later(k * 4, switch_word(k * 4, target, round == 0 ? ORDERED : ATOMIC), at_edge);
      add_later(17, target, ORDERED, at_edge);
      for (int k = 0; k < 4; k++)
        wait_request_sent(k * 4, 200);
      wait_script_empty(500);
      x = last_script_eid;
      wait_held(x, 2000);

      // ATOMIC moves answer at the head, so their DONEs are held until then
      for (int k = 0; k < 4; k++) begin
        if (round == 0)
          wait_response(move[k], 600);
        done(k * 4);
      end
      done(17);
      for (int k = 0; k < 4; k++)
        wait_response(move[k], 600);
      for (int k = 0; k < 4; k++)
        wait_released(move[k], 600);
      wait_released(x, 600);
    end

    // three entries of one flow move to one new tag in one cycle: rule 4
    tag = tag_in(2);
    target = tag_in(3);
    for (int k = 0; k < 3; k++)
      add_held(k * 4 + 1, tag, ORDERED, move[k]);
    at_edge = soon(8);
    for (int k = 0; k < 3; k++)
      request_later(k * 4 + 1, switch_word(k * 4 + 1, target, ORDERED), at_edge);
    for (int k = 0; k < 3; k++)
      wait_request_sent(k * 4 + 1, 200);
    for (int k = 0; k < 3; k++)
      wait_response(move[k], 600);
    for (int k = 2; k >= 0; k--)
      done(k * 4 + 1);
    for (int k = 0; k < 3; k++)
      wait_released(move[k], 600);

    // a work-add racing the last release of its flow
    for (int k = -3; k <= 14; k++) begin
      tag = tag_in((k + 4) % 4);
      add_held(2, tag, ATOMIC, x);
      wait_response(x, 300);
      at_edge = soon(10);
      request_later(2, done_word(2), at_edge);
      add_later(7, tag, k % 2 == 0 ? ATOMIC : ORDERED, at_edge + k);
      wait_request_sent(2, 200);
      wait_script_empty(500);
      y = last_script_eid;
      wait_released(x, 300);
      wait_held(y, 2000);
      if (model.owes(y))
        wait_response(y, 300);
      done(7);
      wait_released(y, 300);
    end

    // a move racing the last release of its target flow
    for (int k = -3; k <= 14; k++) begin
      tag = tag_in((k + 4) % 4);
      add_held(2, tag, ATOMIC, x);
      wait_response(x, 300);
      add_held(11, tag_in(k & 3), ORDERED, y);
      at_edge = soon(10);
      request_later(2, done_word(2), at_edge);
      request_later(11, switch_word(11, tag, k % 2 == 0 ? ATOMIC : ORDERED), at_edge + k);
      wait_request_sent(2, 200);
      wait_request_sent(11, 200);
      wait_released(x, 300);
      wait_response(y, 300);
      done(11);
      wait_released(y, 300);
    end
  endtask

  // DONE or SWITCH of the second entry at every offset around the first's release
  task automatic ordering_offsets();
    int        p;
    int        q;
    longint    at_edge;
    bit [31:0] tag;
    for (int mode = 0; mode < 3; mode++)
      for (int k = -4; k <= 18; k++) begin
        tag = tag_in((k + 8) % 4);
        add_held(0, tag, ORDERED, p);
        add_held(5, tag, ORDERED, q);
        at_edge = soon(8);
        request_later(0, done_word(0), at_edge);
        case (mode)
          0: request_later(5, done_word(5), at_edge + k);
          1: request_later(5, switch_word(5, tag_in(k & 3), ORDERED), at_edge + k);
          default: request_later(5, switch_word(5, tag, ATOMIC), at_edge + k);
        endcase
        wait_request_sent(0, 200);
        wait_request_sent(5, 200);
        wait_released(p, 300);
        if (mode != 0) begin
          wait_response(q, 300);
          done(5);
        end
        wait_released(q, 300);
      end
  endtask

  // SWITCH to UNTAGGED with the same tag from the middle of a flow, and back
  task automatic ordering_untagged_same_tag();
    int        p1;
    int        p2;
    int        p3;
    int        lone [4];
    int        bank;
    bit [31:0] tag;
    for (int iter = 0; iter < 4; iter++) begin
      bank = iter;
      tag = tag_in(bank);
      add_held(0, tag, ORDERED, p1);
      add_held(4, tag, ORDERED, p2);
      add_held(8, tag, ORDERED, p3);
      switch_to(4, tag, iter % 2 == 0 ? UNTAGGED : 3);
      expect_no_response(p2, 60);
      done(4);
      for (int i = 0; i < 4; i++) begin
        add_held(12 + i, tag_in(bank), ORDERED, lone[i]);
        done(12 + i);
        wait_released(lone[i], 300);
      end
      expect_not_released(p2, 20);
      done(0);
      wait_released(p1, 300);
      wait_response(p2, 300);
      wait_released(p2, 300);
      done(8);
      wait_released(p3, 300);
    end

    // an UNTAGGED entry switching to its own tag value joins the flow's
    // tail, ahead of an entry added after its response
    for (int iter = 0; iter < 4; iter++) begin
      tag = tag_in(iter);
      add_held(1, tag, ATOMIC, p1);
      wait_response(p1, 300);
      add_held(6, tag, iter % 2 == 0 ? UNTAGGED : 3, p2);
      switch_to(6, tag, iter < 2 ? ORDERED : ATOMIC);
      if (iter < 2) begin
        wait_response(p2, 300);
        add_held(10, tag, ORDERED, p3);
        done(10);
        expect_not_released(p3, 40);
      end else
        expect_no_response(p2, 40);
      done(6);
      expect_not_released(p2, 40);
      done(1);
      wait_released(p1, 300);
      wait_released(p2, 300);
      if (iter < 2)
        wait_released(p3, 300);
    end
  endtask

  // Four responses of one cluster at once; ATOMIC work-adds and switches
  task automatic ordering_responses();
    int        blocker [4];
    int        waiter [4];
    int        low;
    int        high;
    longint    at_edge;
    bit [31:0] tag [4];
    for (int mode = 0; mode < 2; mode++) begin
      for (int b = 0; b < 4; b++) begin
        tag[b] = tag_in(b);
        add_held(4 + 4 * b, tag[b], ORDERED, blocker[b]);
      end
      for (int b = 0; b < 4; b++) begin
        if (mode == 0)
          add_held(b, tag[b], ATOMIC, waiter[b]);
        else begin
          add_held(b, tag_in(b), ORDERED, waiter[b]);
          switch_to(b, tag[b], ATOMIC);
        end
      end
      for (int b = 0; b < 4; b++)
        expect_no_response(waiter[b], 10);
      at_edge = soon(8);
      for (int b = 0; b < 4; b++)
        request_later(4 + 4 * b, done_word(4 + 4 * b), at_edge);
      for (int b = 0; b < 4; b++)
        wait_response(waiter[b], 300);
      low = 1 << 30;
      high = 0;
      for (int b = 0; b < 4; b++) begin
        if (model.e_response[waiter[b]] < low)
          low = int'(model.e_response[waiter[b]]);
        if (model.e_response[waiter[b]] > high)
          high = int'(model.e_response[waiter[b]]);
      end
      if (high - low > 12)
        fail($sformatf("response (3.6): four responses of cluster 0 spread over %0d cycles", high - low));
      for (int b = 0; b < 4; b++) begin
        wait_released(blocker[b], 300);
        done(b);
        wait_released(waiter[b], 300);
      end
    end
  endtask

  // A core's next entry opened while the slot of its previous entry is still
  // on its way to the core table. The sequence is replayed from a core reset,
  // because it works only with the slots and arbiter states it had there: the
  // first entry's DONE meets the cycle its slot is loaded for delivery, and a
  // move commit of the same bank holds that delivery back while the next
  // entry opens. The caller gives core 16's events, in edges from the first
  // work-add.
  typedef struct {
    int        at;
    int        core;
    int        op;
    bit [31:0] tag;
    int        kind;
  } script_event_t;

  task automatic ordering_next_entry(input script_event_t own [$]);
    script_event_t script [$];
    script_event_t ev;
    script_event_t last_request;
    int            eid [$];
    int            cores [$];
    int            next_entry;
    int            first;
    int            k;
    longint        base;
    bit            busy;

    script = '{
      '{ 0,  2, 0, 32'h59cebfd8, ORDERED},
      '{ 7,  6, 0, 32'h988a46ce, UNTAGGED},
      '{ 9,  2, 2, 32'h37f313d6, ATOMIC},
      '{16,  6, 2, 32'h988a46ce, ORDERED},
      '{23,  6, 1, 32'h0,        0},
      '{31,  6, 0, 32'hb281d24f, ATOMIC},
      '{57, 27, 0, 32'hb2736154, ORDERED},
      '{63, 17, 0, 32'ha312fa58, ORDERED},
      '{64,  2, 2, 32'hf273141a, UNTAGGED},
      '{64, 27, 2, 32'h0c571a0f, ORDERED},
      '{65, 12, 0, 32'h0717629c, ORDERED},
      '{66,  6, 1, 32'h0,        0},
      '{69, 17, 1, 32'h0,        0},
      '{72, 28, 0, 32'h0717629c, ORDERED}
    };
    script = {script, own};
    script.sort() with (item.at);
    last_request = own[own.size() - 1];

    // from reset, so that slots, indices and arbiters start as in the sequence
    #(clk_period * 0.37);
    rst_n = 0;
    wait_cycles(RESET_ACT + 2);
    #(clk_period * 0.37);
    rst_n = 1;
    wait_cycles(READY_RISE + 4);

    base = soon(4);
    first = model.next_eid();
    foreach (script[i])
      if (script[i].op == 0) begin
        add_later(script[i].core, script[i].tag, script[i].kind, base + script[i].at);
        if (script[i].core == 16)
          next_entry = first + eid.size();
        eid.push_back(first + eid.size());
        cores.push_back(script[i].core);
      end
    foreach (script[i]) begin
      ev = script[i];
      if (ev.op == 0)
        continue;
      while (cyc < base + ev.at - 2)
        @(posedge clk);
      if (core_req_valid[ev.core])
        fail($sformatf("bench: request of core %0d for edge %0d still waiting", ev.core, ev.at));
      request_later(ev.core, ev.op == 1 ? done_word(ev.core) : switch_word(ev.core, ev.tag, ev.kind), base + ev.at);
    end
    wait_request_sent(16, 100);
    wait_script_empty(100);

    // every event at its own edge, or the step proves nothing
    k = 0;
    foreach (script[i])
      if (script[i].op == 0) begin
        if (model.e_accepted[eid[k]] != base + script[i].at)
          fail($sformatf("bench: work-add of core %0d at edge %0d, meant for %0d", script[i].core,
                         model.e_accepted[eid[k]] - base, script[i].at));
        k++;
      end
    if (core_req_edge[16] != base + last_request.at)
      fail($sformatf("bench: last request of core 16 at edge %0d, meant for %0d", core_req_edge[16] - base,
                     last_request.at));

    // the next entry is answered if it owes a response, and released
    if (model.owes(next_entry))
      wait_response(next_entry, 300);
    if (last_request.op == 2)
      done(16);
    wait_released(next_entry, 300);

    // every other entry finished and released
    busy = 1;
    for (int pass = 0; pass < 8 && busy; pass++) begin
      busy = 0;
      foreach (cores[i])
        if (model.core_entry[cores[i]] >= 0) begin
          busy = 1;
          if (model.owes(model.core_entry[cores[i]]))
            wait_response(model.core_entry[cores[i]], 300);
          if (model.core_entry[cores[i]] >= 0 && !model.e_done_held[model.core_entry[cores[i]]])
            done(cores[i]);
          else
            wait_cycles(1);
        end
    end
    if (busy)
      fail("bench: entries of the next-entry script still held by their cores");
    foreach (eid[i])
      wait_released(eid[i], 300);
  endtask

  task automatic ordering_next_entries();
    script_event_t own [$];

    // the DONE of the first entry applied at once, then the next entry's
    // DONE, and the same with a SWITCH to UNTAGGED in place of that DONE
    own = '{
      '{74, 16, 0, 32'h521cef1a, ORDERED},
      '{79, 16, 1, 32'h0,        0},
      '{81, 16, 0, 32'hfac944a2, 3},
      '{84, 16, 1, 32'h0,        0}
    };
    ordering_next_entry(own);
    own[3] = '{84, 16, 2, 32'hfac944a2, UNTAGGED};
    ordering_next_entry(own);

    // the first entry's DONE held for the response to a same-tag SWITCH,
    // and applied at that response
    own = '{
      '{73, 16, 0, 32'h521cef1a, ORDERED},
      '{76, 16, 2, 32'h521cef1a, ORDERED},
      '{78, 16, 1, 32'h0,        0},
      '{80, 16, 0, 32'hfac944a2, 3},
      '{83, 16, 1, 32'h0,        0}
    };
    ordering_next_entry(own);
  endtask

  task automatic run_ordering();
    traffic_defaults();
    manual_cores();
    ordering_next_entries();
    ordering_same_tag();
    ordering_slot_reuse();
    ordering_races();
    ordering_offsets();
    ordering_untagged_same_tag();
    ordering_responses();
    drain(3000);

    // SWITCH storms, as in switch_storm
    switch_storm_cases();
    check_counters();
  endtask

  // ==========================================================================
  // switch_storm: every core of one bank switching its lone head
  // ==========================================================================

  localparam int STORM_IDLE    = 0;
  localparam int STORM_QUEUED  = 1;
  localparam int STORM_ASKED   = 2;
  localparam int STORM_BOUND   = 1000;     // longest wait for a response, cycles
  localparam int STORM_ANSWERS = 3;        // fewest responses of a core in a storm

  // The choices of the storm are made in the clk process, whose random
  // numbers do not follow +seed, so they come from a state seeded by the run.
  function automatic int storm_draw(int range);
    storm_random ^= storm_random << 13;
    storm_random ^= storm_random >> 17;
    storm_random ^= storm_random << 5;
    return int'(storm_random % range);
  endfunction

  // A new tag each time, so that no two entries share a flow
  function automatic bit [31:0] storm_tag(int bank);
    storm_serial++;
    return tag_aimed(bank, 8 + storm_draw(240), {storm_serial, 10'd0});
  endfunction

  function automatic void storm_note(int c, longint wait_edges, bit answered);
    if (wait_edges > storm_longest[c])
      storm_longest[c] = wait_edges;
    if (wait_edges > STORM_BOUND)
      fail($sformatf("switch storm: core %0d of bank %0d %0s after %0d cycles for its SWITCH response, bound %0d",
                     c, storm_bank, answered ? "answered" : "still waiting", wait_edges, STORM_BOUND));
  endfunction

  // Each storm core sends its next SWITCH at the edge of its response, or a
  // gap later. The response is read before the ports are driven, because a
  // request at the edge of the response is taken as arriving after it.
  function automatic void storm_step(longint edge_now);
    int        k;
    int        eid;
    int        kind;
    bit [31:0] tag;

    // messages name the coming edge
    model.now = edge_now;

    for (int c = 0; c < storm_cores; c++) begin
      k = c / 4;

      // taken by the port
      if (storm_state[c] == STORM_QUEUED && !core_req_valid[c]) begin
        storm_state[c] = STORM_ASKED;
        storm_asked[c] = core_req_edge[c];
      end

      // response at the coming edge
      if (storm_state[c] == STORM_ASKED && cc_rsp_valid[k] === 1'b1 && int'(cc_rsp_core[k]) == c % 4) begin
        storm_note(c, edge_now - storm_asked[c], 1);
        if (edge_now < storm_end)
          storm_answers[c]++;
        storm_state[c] = STORM_IDLE;
        storm_ready_at[c] = edge_now + storm_gap;
      end

      // next SWITCH: a move to another tag of the bank, or a retype in place
      if (storm_state[c] == STORM_IDLE && edge_now < storm_end) begin
        eid = model.core_entry[c];
        if (storm_cross) begin
          if (tag_bank(model.e_tag[eid]) == storm_bank)
            tag = storm_tag((storm_bank + 1 + storm_draw(3)) % 4);
          else
            tag = storm_tag(storm_bank);
          kind = storm_draw(2) == 0 ? ATOMIC : ORDERED;
        end
        else if (storm_draw(2) == 0) begin
          tag = storm_tag(storm_bank);
          kind = storm_draw(2) == 0 ? ATOMIC : ORDERED;
        end
        else begin
          tag = model.e_tag[eid];
          kind = model.e_type[eid] == ORDERED ? ATOMIC : ORDERED;
        end
        core_req_word[c] = switch_word(c, tag, kind);
        core_req_at[c] = storm_ready_at[c];
        core_req_valid[c] = 1;
        storm_state[c] = STORM_QUEUED;
      end
    end
  endfunction

  // Every entry stays the lone head of its flow, so each SWITCH waits only
  // for the bank's engine to pick its slot. The block is reset first so that
  // the entries take the same slots in every case.
  task automatic storm_case(input int bank, input int cores, input int gap, input int length);
    int        eid;
    int        busy;
    int        total;
    int        late;
    int        worst_core;
    longint    limit;

    // from reset
    #(clk_period * 0.37);
    rst_n = 0;
    wait_cycles(RESET_ACT + 2);
    #(clk_period * 0.37);
    rst_n = 1;
    wait_cycles(READY_RISE + 4);

    // one lone ORDERED head for each core
    storm_serial = 22'($urandom);
    storm_random = $urandom | 32'd1;
    for (int c = 0; c < cores; c++)
      add_held(c, storm_tag(bank), ORDERED, eid);
    wait_cycles(80);

    // storm
    for (int c = 0; c < CORES; c++) begin
      storm_state[c] = STORM_IDLE;
      storm_ready_at[c] = 0;
      storm_asked[c] = -1;
      storm_answers[c] = 0;
      storm_longest[c] = 0;
    end
    storm_bank = bank;
    storm_cores = cores;
    storm_gap = gap;
    storm_end = cyc + 1 + length;
    storm_watch = 1;
    wait_cycles(length);

    // the last SWITCHes answered
    limit = cyc + STORM_BOUND;
    do begin
      @(posedge clk);
      busy = 0;
      for (int c = 0; c < cores; c++)
        if (storm_state[c] != STORM_IDLE)
          busy++;
    end while (busy > 0 && cyc < limit);
    storm_watch = 0;
    for (int c = 0; c < cores; c++) begin
      if (storm_state[c] == STORM_ASKED)
        storm_note(c, cyc - storm_asked[c], 0);
      else if (storm_state[c] == STORM_QUEUED)
        fail($sformatf("core port (3.3): SWITCH of core %0d not accepted", c));
    end

    // responses and waits of the storm
    total = 0;
    late = 0;
    worst_core = 0;
    for (int c = 0; c < cores; c++) begin
      total += storm_answers[c];
      if (storm_longest[c] > STORM_BOUND)
        late++;
      if (storm_longest[c] > storm_longest[worst_core])
        worst_core = c;
      if (storm_answers[c] < STORM_ANSWERS)
        fail($sformatf("switch storm: core %0d of bank %0d got %0d responses in %0d cycles, expected at least %0d",
                       c, bank, storm_answers[c], length, STORM_ANSWERS));
    end
    $display("switch_storm: bank %0d, %0d cores, %0d edges to the next SWITCH, %0d cycles: %0d responses, longest wait %0d cycles (core %0d), %0d cores over %0d",
             bank, cores, gap, length, total, storm_longest[worst_core], worst_core, late, STORM_BOUND);

    // every entry done, and the bank idle again
    for (int c = 0; c < cores; c++)
      done(c);
    drain(4000);
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
  endtask

  // Moves out of and back into one bank. A held flow fills the bank's first
  // groups with done entries except the slots of the classes in holes, which
  // take storm entries; the rest of the storm entries follow above. Each
  // SWITCH then takes the entry to another bank and the next one back, so
  // the bank keeps seeing heads that leave it while entries arriving from
  // the other banks take its lowest free slots.
  task automatic storm_cross_case(input int bank, input bit [31:0] holes, input int depth,
                                  input int cores, input int gap, input int length);
    int        eid;
    int        holder;
    int        busy;
    int        total;
    int        late;
    int        worst_core;
    int        next;
    int        pending;
    bit [31:0] flow_tag;
    longint    limit;

    #(clk_period * 0.37);
    rst_n = 0;
    wait_cycles(RESET_ACT + 2);
    #(clk_period * 0.37);
    rst_n = 1;
    wait_cycles(READY_RISE + 4);

    storm_serial = 22'($urandom);
    storm_random = $urandom | 32'd1;
    flow_tag = storm_tag(bank);
    add_placed(31, flow_tag, ORDERED, holder);
    next = 0;
    pending = 0;
    for (int s = 1; s < 32 * depth; s++) begin
      if (holes[s % 32] && next < cores) begin
        if (pending > 0)
          fill_flow(flow_tag, pending, 30, 30);
        pending = 0;
        add_placed(next, storm_tag(bank), ORDERED, eid);
        next++;
      end
      else
        pending++;
    end
    if (pending > 0)
      fill_flow(flow_tag, pending, 30, 30);
    for (int s = 32 * depth; next < cores; s++) begin
      add_placed(next, storm_tag(bank), ORDERED, eid);
      next++;
    end
    wait_cycles(80);

    for (int c = 0; c < CORES; c++) begin
      storm_state[c] = STORM_IDLE;
      storm_ready_at[c] = 0;
      storm_asked[c] = -1;
      storm_answers[c] = 0;
      storm_longest[c] = 0;
    end
    storm_bank = bank;
    storm_cores = cores;
    storm_gap = gap;
    storm_end = cyc + 1 + length;
    storm_cross = 1;
    storm_watch = 1;
    wait_cycles(length);

    limit = cyc + STORM_BOUND;
    do begin
      @(posedge clk);
      busy = 0;
      for (int c = 0; c < cores; c++)
        if (storm_state[c] != STORM_IDLE)
          busy++;
    end while (busy > 0 && cyc < limit);
    storm_watch = 0;
    storm_cross = 0;
    for (int c = 0; c < cores; c++) begin
      if (storm_state[c] == STORM_ASKED)
        storm_note(c, cyc - storm_asked[c], 0);
      else if (storm_state[c] == STORM_QUEUED)
        fail($sformatf("core port (3.3): SWITCH of core %0d not accepted", c));
    end

    total = 0;
    late = 0;
    worst_core = 0;
    for (int c = 0; c < cores; c++) begin
      total += storm_answers[c];
      if (storm_longest[c] > STORM_BOUND)
        late++;
      if (storm_longest[c] > storm_longest[worst_core])
        worst_core = c;
      if (storm_answers[c] < STORM_ANSWERS)
        fail($sformatf("switch storm: core %0d of bank %0d got %0d responses in %0d cycles, expected at least %0d",
                       c, bank, storm_answers[c], length, STORM_ANSWERS));
    end
    $display("switch_storm: bank %0d across banks, %0d cores, %0d edges to the next SWITCH, %0d cycles: %0d responses, longest wait %0d cycles (core %0d), %0d cores over %0d",
             bank, cores, gap, length, total, storm_longest[worst_core], worst_core, late, STORM_BOUND);

    for (int c = 0; c < cores; c++)
      done(c);
    done(31);
    drain(6000);
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
  endtask

  task automatic switch_storm_cases();
    storm_case(0, 30, 0, 2000);
    storm_case(2, 30, 10, 2000);
    storm_case(3, 20, 0, 1500);
    storm_cross_case(1, 32'h20, 2, 30, 0, 2000);
  endtask

  task automatic run_switch_storm();
    traffic_defaults();
    manual_cores();
    switch_storm_cases();

    // bank 0's own search of leaving heads, from low groups and up to group 9
    storm_cross_case(0, 32'h20, 2, 30, 0, 2000);
    storm_cross_case(0, 32'h20, 9, 30, 0, 2000);
    check_counters();
  endtask

  // ==========================================================================
  // registers: every register and counter, and protocol errors
  // ==========================================================================

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] patterns [5];
    bit [11:0] unmapped [8];
    bit [11:0] readonly [16];
    int        head;
    int        atomic_entry;
    int        mover;
    int        bad;
    int        untag;
    bit [31:0] tag;
    longint    sent;

    traffic_defaults();
    manual_cores();

    // reset values
    expect_reg(R_ID, ID_VALUE, "ID");
    expect_reg(R_SCRATCH, 0, "SCRATCH");
    expect_reg(R_CONTROL, 0, "CONTROL");
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    check_counters();

    // scratch, with address bits 1:0 ignored
    patterns = '{32'hffffffff, 32'h00000000, 32'ha5a55a5a, 32'h5a5aa5a5, $urandom};
    for (int i = 0; i < 5; i++) begin
      ctl_write(R_SCRATCH | 12'(i % 4), patterns[i]);
      expect_reg(R_SCRATCH | 12'((i + 1) % 4), patterns[i], "SCRATCH");
    end

    // read-only registers ignore writes
    readonly = '{R_ID, R_CONFIG, R_ADDED, R_RELEASED, R_SWITCHES, R_IN_FLIGHT, R_ERR_IDLE, R_ERR_SW,
                 R_ERR_TYPE, R_ERR_OP, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, R_POOL};
    ctl_write(R_SCRATCH, 32'h13579bdf);
    foreach (readonly[i])
      ctl_write(readonly[i], $urandom);
    expect_reg(R_ID, ID_VALUE, "ID");
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    check_counters();

    // unlisted addresses read 0 and ignore writes
    unmapped = '{12'h054, 12'h058, 12'h07C, 12'h0FC, 12'h100, 12'h408, 12'h808, 12'hFFC};
    foreach (unmapped[i]) begin
      ctl_write(unmapped[i], $urandom | 32'h1);
      expect_reg(unmapped[i], 0, $sformatf("address %03h", unmapped[i]));
    end
    expect_reg(R_SCRATCH, 32'h13579bdf, "SCRATCH");
    check_counters();

    // opcode errors, from idle and from busy cores
    request(3, {$urandom, $urandom} & 48'hfffffffffffc, 0, sent);
    request(9, {$urandom, $urandom} | 48'h3, 0, sent);

    // requests from cores that hold nothing
    done(10);
    switch_to(11, $urandom, ORDERED);
    switch_to(12, $urandom, 3);
    settle();
    check_counters();

    // a blocked flow, an ATOMIC work-add behind its head
    tag = tag_in(2);
    add_held(20, tag, ORDERED, head);
    add_held(21, tag, ATOMIC, atomic_entry);
    expect_no_response(atomic_entry, 20);
    switch_to(21, $urandom, ORDERED);
    switch_to(21, $urandom, 3);
    request(21, {$urandom, $urandom} | 48'h3, 0, sent);
    done(21);
    done(21);
    switch_to(21, $urandom, ATOMIC);

    // a switch into the blocked flow owes its response, so a second is an error
    add_held(22, tag_in(1), ORDERED, mover);
    switch_to(22, tag, ATOMIC);
    expect_no_response(mover, 20);
    switch_to(22, tag_in(3), ORDERED);

    // type 3 work-add: counted, then handled as UNTAGGED with the blocked tag
    add_held(23, tag, 3, bad);
    done(23);
    wait_released(bad, 300);

    // type 3 switch: counted, then handled as UNTAGGED
    add_held(24, tag_in(0), ORDERED, untag);
    switch_to(24, tag_in(0), 3);
    wait_response(untag, 300);
    done(24);
    wait_released(untag, 300);
    settle();
    check_counters();

    // counters clear on CONTROL bit 0 only, IN_FLIGHT never
    ctl_write(R_CONTROL, 32'hfffffffe);
    settle();
    check_counters();
    expect_reg(R_CONTROL, 0, "CONTROL");
    ctl_write(R_CONTROL, 32'h00000001);
    settle();
    check_counters();
    expect_reg(R_CONTROL, 0, "CONTROL");

    // release the blocked flow; the held DONE applies with the response
    done(20);
    wait_released(head, 300);
    wait_response(atomic_entry, 300);
    wait_released(atomic_entry, 300);
    wait_response(mover, 300);
    done(22);
    wait_released(mover, 300);
    settle();
    check_counters();
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);

    // counters read and cleared while traffic runs, with type 3 work-adds
    traffic_defaults();
    wa_bad_type_pct = 4;
    think_max = 3;
    start_traffic(1200);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(400);
      check_counters();
      ctl_write(R_CONTROL, 1);
      check_counters();
    end
    stop_traffic(20000);
    drain(4000);
    check_counters();
    expect_reg(R_SCRATCH, 32'h13579bdf, "SCRATCH");
  endtask

  // ==========================================================================
  // overflow: a full set, the group rule and the rate after it drains
  // ==========================================================================

  task automatic measure_rate(input longint packets, output real cpp);
    longint start_count;
    longint first;
    longint last;
    traffic_defaults();
    start_count = releases;
    start_traffic(packets);
    wait_dispatched(packets, packets * 12);
    while (releases < start_count + packets * 9 / 10 && dispatch_on)
      @(posedge clk);
    if (releases < start_count + packets * 9 / 10) begin
      cpp = 99.0;
      return;
    end
    first = release_edges[start_count + packets / 5];
    last = release_edges[start_count + packets * 9 / 10 - 1];
    cpp = real'(last - first) / real'(packets * 9 / 10 - 1 - packets / 5);
    stop_traffic(20000);
    drain(4000);
  endtask

  // BANK_FREE and BANK_OVF of one bank, and with whole set the idle values of
  // the other banks and the pool as well
  task automatic check_one_bank(input int bank, input int used, input int listed, input bit whole);
    int free [4];
    int ovf [4];
    for (int b = 0; b < 4; b++) begin
      free[b] = whole ? entries_per_bank : -1;
      ovf[b] = whole ? 0 : -1;
    end
    free[bank] = entries_per_bank - used;
    ovf[bank] = listed;
    check_bank_status(free[0], free[1], free[2], free[3], ovf[0], ovf[1], ovf[2], ovf[3], whole ? 0 : -1);
  endtask

  // A full set, its overflow list and the group rule in one bank. The set and
  // the set three above it share a group of eight, and the set eight above
  // lies in the next group. Only the run with churn reads every status
  // register, to keep the other banks' runs short.
  task automatic overflow_in_bank(input int bank, input int set, input bit churn);
    int        way [5];
    int        list [3];
    int        other;
    int        late [2];
    bit [31:0] way_tag [4];
    bit [31:0] list_tag;
    bit [31:0] group_tag;
    bit [31:0] other_tag;

    // four flows fill the ways of one set
    for (int i = 0; i < 4; i++) begin
      way_tag[i] = tag_aimed(bank, set, $urandom);
      add_held(i, way_tag[i], ORDERED, way[i]);
    end
    settle();
    check_one_bank(bank, 4, 0, churn);

    // a fifth tag of the set goes to the overflow list with its order
    list_tag = tag_aimed(bank, set, $urandom);
    add_held(4, list_tag, ORDERED, list[0]);
    add_held(5, list_tag, ORDERED, list[1]);
    settle();
    check_one_bank(bank, 6, 2, churn);

    // a new tag of another set in the group joins the list too
    group_tag = tag_aimed(bank, set + 3, $urandom);
    add_held(6, group_tag, ORDERED, list[2]);

    // outside the group a new tag takes a way, and a tag in a way stays there
    other_tag = tag_aimed(bank, set + 8, $urandom);
    add_held(7, other_tag, ORDERED, other);
    add_held(8, way_tag[0], ORDERED, way[4]);
    settle();
    check_one_bank(bank, 9, 3, churn);

    // order inside the list; order between its tags is free
    done(5);
    expect_not_released(list[1], 40);
    done(6);
    done(4);
    wait_released(list[0], 300);
    wait_released(list[1], 300);
    wait_released(list[2], 300);
    settle();
    check_one_bank(bank, 6, 0, churn);

    // churn through the list while the set stays full
    if (churn) begin
      traffic_defaults();
      for (int c = 0; c < 11; c++)
        core_auto[c] = 0;
      aim_enable = 1;
      aim_bank = bank;
      aim_set = set;
      switches_min = 0;
      third_switch_pct = 0;
      wa_untagged_pct = 0;
      tag_pool.delete();
      for (int i = 0; i < 6; i++)
        tag_pool.push_back($urandom);
      start_traffic(400);
      wait_dispatched(400, 20000);
      stop_traffic(20000);
      drain(4000);
      for (int c = 0; c < CORES; c++)
        core_auto[c] = 0;
      aim_enable = 0;
      settle();
      check_one_bank(bank, 6, 0, churn);
    end

    // with the list empty the group takes ways again; the full set does not
    add_held(9, tag_aimed(bank, set + 3, $urandom), ORDERED, late[0]);
    add_held(10, tag_aimed(bank, set, $urandom), ORDERED, late[1]);
    settle();
    check_one_bank(bank, 8, 1, churn);

    // drain the set
    for (int c = 0; c < 4; c++)
      done(c);
    done(7);
    done(8);
    done(9);
    done(10);
    wait_released(late[1], 600);
    drain(3000);
    check_one_bank(bank, 0, 0, churn);
    if (churn)
      check_counters();
  endtask

  // Group counts past three members. The ways of one set fill, and a fifth
  // tag of the set and four tags of the next sets of its group of eight join
  // the overflow list, so that the group counts five members. Once the first
  // has left, four remain, and a new entry of a listed tag joins the list
  // behind its flow's entry rather than a way of its set, which has ways free.
  task automatic overflow_group_count(input int bank, input int set);
    int        way [4];
    int        list [5];
    int        late;
    bit [31:0] list_tag [5];

    for (int i = 0; i < 4; i++)
      add_held(i, tag_aimed(bank, set, $urandom), ORDERED, way[i]);
    for (int i = 0; i < 5; i++) begin
      list_tag[i] = tag_aimed(bank, set + i, $urandom);
      add_held(4 + i, list_tag[i], ORDERED, list[i]);
    end
    settle();
    check_one_bank(bank, 9, 5, 0);

    // the first member leaves the list
    done(4);
    wait_released(list[0], 300);
    settle();
    check_one_bank(bank, 8, 4, 0);

    // a new entry of the second member's tag joins the list behind it
    add_held(9, list_tag[1], ORDERED, late);
    settle();
    check_one_bank(bank, 9, 5, 0);
    done(9);
    expect_not_released(late, 40);
    done(5);
    wait_released(list[1], 300);

    // the list keeps its order across tags, so the new entry leaves last
    for (int c = 0; c < 4; c++)
      done(c);
    for (int c = 6; c < 9; c++)
      done(c);
    wait_released(late, 600);
    drain(3000);
    check_one_bank(bank, 0, 0, 0);
  endtask

  task automatic run_overflow();
    real cpp;

    traffic_defaults();
    manual_cores();
    overflow_in_bank(1, 40, 1);

    // the same rules in the other three banks, each in its own group
    overflow_in_bank(0, 200, 0);
    overflow_in_bank(2, 96, 0);
    overflow_in_bank(3, 160, 0);

    // a group count past three members, in the last groups of bank 0
    overflow_group_count(0, 232);

    // the whole block runs at full rate again
    measure_rate(2400, cpp);
    $display("overflow: %0.3f cycles per packet after the set drained", cpp);
    if (cpp > 2.0)
      fail($sformatf("rate (3.8, 3.9): %0.3f cycles per packet after an overflowed set drained, limit 2.0", cpp));
    check_counters();
  endtask

  // ==========================================================================
  // bankfull: full banks, the move pool and the descriptor supply
  // ==========================================================================

  task automatic run_one_bank_full();
    int        e;
    int        mover [10];
    int        lone [13];
    int        blocker;
    int        first;
    int        accepted;
    int        answered;
    bit [31:0] fill_tag;
    bit [31:0] target [10];

    e = entries_per_bank;

    // movers in bank 0: two consecutive entries of one flow, eight lone heads
    fill_tag = tag_in(0);
    add_held(0, fill_tag, ORDERED, mover[0]);
    add_held(1, fill_tag, ORDERED, mover[1]);
    for (int k = 2; k < 10; k++)
      add_held(k, tag_in(0), ORDERED, mover[k]);

    // bank 1 full: a blocked flow of done entries and thirteen lone entries
    fill_tag = tag_in(1);
    add_held(31, fill_tag, ORDERED, blocker);
    for (int i = 0; i < 13; i++)
      add_held(18 + i, tag_in(1), ORDERED, lone[i]);
    fill_flow(fill_tag, e - 14, 10, 17);
    settle();
    check_bank_status(e - 10, 0, e, e, 0, 0, 0, 0, 0);

    // switches into the full bank: eight wait in the pool, two stay at their heads
    target[0] = tag_in(1);
    target[1] = target[0];
    for (int k = 2; k < 10; k++)
      target[k] = tag_in(1);
    for (int k = 0; k < 10; k++) begin
      switch_to(k, target[k], ORDERED);
      wait_cycles(24);
    end
    settle();
    check_bank_status(e - 2, 0, e, e, 0, 0, 0, 0, 8);
    for (int k = 0; k < 10; k++)
      if (!model.owes(mover[k]))
        fail($sformatf("move (3.8): entry %0d completed a move into a full bank", mover[k]));

    // two work-adds wait in the full bank, a third at the head of the queue,
    // a fourth behind it, and the queue then takes no fifth
    first = model.next_eid();
    add_later(10, tag_in(1), ATOMIC, 0);
    add_later(11, tag_in(1), ATOMIC, 0);
    add_later(12, tag_in(1), ATOMIC, 0);
    add_later(13, tag_in(2), ATOMIC, 0);
    add_later(14, tag_in(3), ATOMIC, 0);
    for (int n = 0; n < 600 && model.next_eid() - first < 4; n++)
      @(posedge clk);
    wait_cycles(100);
    accepted = model.next_eid() - first;
    if (accepted != 4)
      fail($sformatf("work-add (3.2, 3.8): %0d of five work-adds accepted with a full bank, expected 4", accepted));
    for (int k = 0; k < accepted; k++)
      if (!model.owes(first + k))
        fail($sformatf("work-add (3.2, 3.8): work-add %0d of five taken while a bank was full", k + 1));

    // each freed slot goes to the oldest move in the pool, then to the oldest
    // work-add; the two moves left at their heads enter the pool in a free order
    for (int i = 0; i < 13; i++) begin
      done(18 + i);
      wait_released(lone[i], 300);
      if (i < 8)
        wait_response(mover[i], 1500);
      else if (i < 10) begin
        for (int n = 0; n < 400; n++) begin
          if (i == 8 && !(model.owes(mover[8]) && model.owes(mover[9])))
            break;
          if (i == 9 && !model.owes(mover[8]) && !model.owes(mover[9]))
            break;
          @(posedge clk);
        end
      end
      else if (accepted > i - 10)
        wait_response(first + i - 10, 1500);
      wait_cycles(30);
      answered = 0;
      for (int j = 0; j < 10; j++)
        answered += model.owes(mover[j]) ? 0 : 1;
      for (int j = 0; j < 3 && j < accepted; j++)
        answered += model.owes(first + j) ? 0 : 1;
      if (answered != i + 1)
        fail($sformatf("move (3.8): %0d entries entered a full bank after %0d slots were freed", answered, i + 1));
      for (int j = i + 1; j < 8; j++)
        if (!model.owes(mover[j]))
          fail($sformatf("move (3.8): entry %0d took a slot before older entries in the pool", mover[j]));
      for (int j = 0; j < 3 && j < accepted; j++)
        if (i < 10 + j && !model.owes(first + j))
          fail($sformatf("move (3.8): work-add %0d took a freed slot before a move or an older work-add", j + 1));
    end
    for (int k = 3; k < accepted; k++)
      wait_response(first + k, 400);
    wait_script_empty(400);
    wait_response(last_script_eid, 400);
    settle();
    check_bank_status(e, 0, e - 1, e - 1, 0, 0, 0, 0, 0);

    // the two entries from one flow kept their order in the new flow
    done(1);
    expect_not_released(mover[1], 40);
    done(0);
    wait_released(mover[0], 300);
    wait_released(mover[1], 300);
    for (int k = 2; k < 15; k++)
      done(k);
    done(31);
    drain(4 * e + 4000);
    check_bank_status(e, e, e, e, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  task automatic run_all_banks_full();
    int        e;
    int        mover [16];
    int        blocker [4];
    int        waiter;
    bit [31:0] fill_tag [4];
    longint    at_edge;

    e = entries_per_bank;

    // each bank: four movers at the heads of their own flows and a blocked flow
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 4; j++)
        add_held(4 * b + j, tag_in(b), ORDERED, mover[4 * b + j]);
    for (int b = 0; b < 4; b++) begin
      fill_tag[b] = tag_in(b);
      add_held(28 + b, fill_tag[b], ORDERED, blocker[b]);
    end
    for (int b = 0; b < 4; b++)
      fill_flow(fill_tag[b], e - 5, 16, 27);
    settle();
    check_bank_status(0, 0, 0, 0, 0, 0, 0, 0, 0);

    // every mover switches into the next bank, all banks full (DR-06)
    at_edge = soon(10);
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 4; j++)
        request_later(4 * b + j, switch_word(4 * b + j, tag_in((b + 1) % 4), j % 2 == 0 ? ORDERED : ATOMIC),
                      at_edge + j);
    for (int k = 0; k < 16; k++)
      wait_request_sent(k, 200);
    for (int k = 0; k < 16; k++)
      wait_response(mover[k], 4000);
    settle();
    check_bank_status(0, 0, 0, 0, 0, 0, 0, 0, 0);

    // no descriptor index free, with free slots in a bank
    if (4 * e >= INDICES) begin
      for (int j = 0; j < 4; j++)
        switch_to(j, tag_in(2), ORDERED);
      settle();
      check_bank_status(0, 4, 0, 0, 0, 0, 0, 0, 4);
      add(16, tag_in(1), ATOMIC, waiter);
      expect_no_response(waiter, 100);
      done(8);
      wait_released(mover[8], 300);
      wait_response(waiter, 400);
      for (int j = 4; j < 8; j++)
        done(j);
      for (int j = 0; j < 4; j++)
        wait_response(mover[j], 600);
      done(16);
      for (int k = 0; k < 16; k++)
        if (k < 4 || k > 8)
          done(k);
    end
    else begin
      $display("NOTE descriptor supply: %0d slots and 8 pool places never use all %0d indices", 4 * e, INDICES);
      for (int k = 0; k < 16; k++)
        done(k);
    end
    for (int k = 0; k < 16; k++)
      wait_released(mover[k], 2000);
    for (int b = 0; b < 4; b++)
      done(28 + b);
    drain(8 * e + 4000);
    check_bank_status(e, e, e, e, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  task automatic run_bankfull();
    traffic_defaults();
    manual_cores();
    if (!$test$plusargs("skip_one_bank"))
      run_one_bank_full();
    run_all_banks_full();
  endtask

  // ==========================================================================
  // entries: slots of every bank against the top's setting
  // ==========================================================================

  task automatic run_entries();
    int        e;
    int        built;
    int        bank;
    int        free [4];
    int        blocker;
    int        last;
    int        waiter;
    bit [31:0] fill_tag;

    e = entries_per_bank;
    if ($value$plusargs("entries=%d", built) && built != e)
      fail($sformatf("register (4.2): CONFIG gives %0d entries per bank, the block is built with %0d", e, built));
    check_bank_status(e, e, e, e, 0, 0, 0, 0, 0);

    // one bank a slot short of full: a held head and done entries behind it
    bank = urange(0, 3);
    free = '{e, e, e, e};
    free[bank] = 1;
    fill_tag = tag_in(bank);
    add_held(31, fill_tag, ORDERED, blocker);
    fill_flow(fill_tag, e - 2, 16, 27);
    settle();
    check_bank_status(free[0], free[1], free[2], free[3], 0, 0, 0, 0, 0);

    // the last slot takes an ATOMIC head, and the next ATOMIC work-add waits
    add(0, tag_in(bank), ATOMIC, last);
    wait_response(last, 400);
    free[bank] = 0;
    check_bank_status(free[0], free[1], free[2], free[3], 0, 0, 0, 0, 0);
    add(1, tag_in(bank), ATOMIC, waiter);
    expect_no_response(waiter, 300);

    // the freed slot goes to the waiting work-add
    done(0);
    wait_released(last, 300);
    wait_response(waiter, 400);
    done(1);
    done(31);
    drain(4 * e + 4000);
    check_bank_status(e, e, e, e, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  // ==========================================================================
  // backpressure: long egress stalls under traffic
  // ==========================================================================

  task automatic run_backpressure();
    traffic_defaults();
    think_max = 2;
    start_traffic(4000);
    wait_cycles(300);
    eg_hold_low = 1;
    wait_cycles(2500);
    check_counters();
    eg_hold_low = 0;
    eg_ready_pct = 15;
    wait_cycles(1500);
    eg_ready_pct = 100;
    wait_cycles(800);
    eg_hold_low = 1;
    wait_cycles(600);
    eg_hold_low = 0;
    eg_ready_pct = 50;
    stop_traffic(40000);
    drain(20000);
    check_counters();
  endtask

  // ==========================================================================
  // random: heavy flow sharing, held DONEs, type errors and random stalls
  // ==========================================================================

  task automatic run_random();
    traffic_defaults();
    tag_pool.delete();
    for (int i = 0; i < 24; i++)
      tag_pool.push_back(i < 8 ? tag_aimed(i % 4, 17, $urandom) : $urandom);
    wa_atomic_pct = 40;
    wa_untagged_pct = 10;
    wa_bad_type_pct = 3;
    sw_atomic_pct = 40;
    sw_untagged_pct = 12;
    sw_same_tag_pct = 20;
    third_switch_pct = 30;
    switches_min = 1;
    think_max = 6;
    early_done_pct = 25;
    eg_ready_pct = 70;
    eg_ready_spells = 1;
    start_traffic(2000);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(900);
      check_counters();
      if (i == 1)
        ctl_write(R_CONTROL, 1);
    end
    wait_dispatched(2000, 40000);
    stop_traffic(40000);
    drain(20000);
    check_counters();
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  // Work-adds and requests presented from the first cycle after a core reset
  task automatic first_after_reset(input int core, output int eid);
    bit [47:0] bad;
    bad = {$urandom, $urandom};
    bad[1:0] = $urandom % 2 == 0 ? 2'd0 : 2'd3;
    bad[3:2] = 2'(core + 1);
    request_later(core + 1, bad, 0);
    request_later(core + 2, done_word(core + 2), 0);
    add_later(core, tag_in($urandom % 4), ATOMIC, 0);
  endtask

  task automatic after_reset_checks(input int core);
    int eid;
    wait_script_empty(200);
    eid = last_script_eid;
    wait_request_sent(core + 1, 100);
    wait_request_sent(core + 2, 100);
    wait_response(eid, 300);
    request_later(core, done_word(core), 0);
    wait_released(eid, 300);
  endtask

  task automatic run_reset_core();
    longint    at_edge;
    int        x;
    int        len;
    bit [31:0] tag;

    traffic_defaults();
    eg_ready_pct = 85;
    think_max = 4;
    early_done_pct = 10;
    junk_in_reset = 1;
    for (int c = 28; c < 32; c++)
      core_auto[c] = 0;

    // resets in mid-traffic, then traffic again (DR-07)
    for (int r = 0; r < 6; r++) begin
      start_traffic(64'h7fffffff);
      wait_cycles(urange(300, 900));
      if (r % 2 == 1)
        check_counters();
      len = r == 0 ? RESET_ACT : RESET_ACT + urange(1, 40);
      #(clk_period * (real'($urandom % 1000) / 1000.0));
      rst_n = 0;
      #(clk_period * len);
      first_after_reset(28, x);
      rst_n = 1;
      after_reset_checks(28);
      wait_cycles(urange(200, 600));
      stop_traffic(20000);
      drain(6000);
      check_counters();
      check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    end

    // resets at each cycle around a DONE, a release and a work-add (DR-08)
    dispatch_on = 0;
    manual_cores();
    for (int k = 0; k < 24; k++) begin
      tag = tag_in(k % 4);
      add_held(0, tag, ORDERED, x);
      at_edge = soon(8);
      request_later(0, done_word(0), at_edge);
      add_later(1, tag, k % 2 == 0 ? ATOMIC : ORDERED, at_edge + 1);
      request_later(5, switch_word(5, tag, ORDERED), at_edge + 2);
      while (cyc < at_edge - 6 + k / 2)
        @(posedge clk);
      #(clk_period * (0.1 + 0.4 * (k % 2)));
      rst_n = 0;
      #(clk_period * (RESET_ACT + k % 5));
      rst_n = 1;
      wait_cycles(READY_RISE + 2);
      add_held(2, tag, ATOMIC, x);
      wait_response(x, 300);
      done(2);
      wait_released(x, 300);
      settle();
      check_counters();
    end
    drain(2000);
    check_counters();
  endtask

  // Control reset through a transfer; a new access follows once it ends
  task automatic ctl_reset_in_transfer(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                                       input int offset, input int length, input bit keep_high,
                                       input bit retry, output bit [31:0] rdata,
                                       output longint request_edge, output longint ack_edge, output bit ok);
    int n;
    ctl_claim();
    ok = 0;
    rdata = 0;
    @(negedge ctl_clk);
    ctl_we = we;
    ctl_addr = addr;
    ctl_wdata = wdata;
    ctl_req = 1;
    repeat (offset) @(negedge ctl_clk);
    #(CTL_PERIOD * 0.3);
    ctl_rst_n = 0;
    if (!keep_high)
      ctl_req = 0;
    repeat (length) @(posedge ctl_clk);
    #(CTL_PERIOD * 0.4);
    ctl_rst_n = 1;
    request_edge = cyc;
    if (keep_high || retry) begin
      if (!keep_high) begin
        @(negedge ctl_clk);
        ctl_req = 1;
        request_edge = cyc;
      end
      n = 0;
      forever begin
        @(negedge ctl_clk);
        if (ctl_ack === 1'b1)
          break;
        n++;
        if (n > CTL_TIMEOUT) begin
          fail("reset (5.3): no acknowledge for the access made after a control reset");
          break;
        end
      end
      ok = ctl_ack === 1'b1;
      ack_edge = cyc;
      rdata = ctl_rdata;
      @(negedge ctl_clk);
    end
    ctl_req = 0;
    n = 0;
    while (ctl_ack !== 1'b0 && n < CTL_TIMEOUT) begin
      @(negedge ctl_clk);
      n++;
    end
    if (ctl_ack !== 1'b0)
      fail("control (4.1): ctl_ack did not fall after ctl_req fell");
    ctl_busy = 0;
  endtask

  task automatic run_reset_ctl();
    bit [31:0] value;
    bit [31:0] old;
    bit [31:0] rdata;
    longint    request_edge;
    longint    ack_edge;
    longint    low;
    longint    high;
    bit        ok;

    traffic_defaults();
    eg_ready_pct = 90;
    think_max = 3;
    start_traffic(64'h7fffffff);
    wait_cycles(200);

    // a write in each cycle of its transfer, made again after the reset
    for (int k = 0; k < 10; k++)
      for (int keep = 0; keep < 2; keep++) begin
        value = $urandom;
        ctl_reset_in_transfer(1, R_SCRATCH, value, k, CTL_RESET_ACT + k % 3, keep, 1, rdata,
                              request_edge, ack_edge, ok);
        expect_reg(R_SCRATCH, value, "SCRATCH after a write made again");
      end

    // a write abandoned in the reset may or may not have been performed
    for (int k = 0; k < 8; k++) begin
      ctl_read(R_SCRATCH, old);
      value = ~old;
      ctl_reset_in_transfer(1, R_SCRATCH, value, k, CTL_RESET_ACT, 0, 0, rdata, request_edge, ack_edge, ok);
      ctl_read(R_SCRATCH, rdata);
      if (rdata !== old && rdata !== value)
        fail($sformatf("reset (5.3): SCRATCH %08h after an abandoned write, expected %08h or %08h", rdata, old, value));
    end

    // a counter read kept through a long control reset returns new data
    for (int k = 0; k < 6; k++) begin
      ctl_reset_in_transfer(0, R_ADDED, $urandom, k, 12, 1, 1, rdata, request_edge, ack_edge, ok);
      model.counter_bounds(C_ADDED, request_edge, ack_edge, low, high);
      if (ok && (longint'(rdata) < low || longint'(rdata) > high))
        fail($sformatf("reset (5.3): ADDED read %0d after a control reset, expected %0d to %0d", rdata, low, high));
      ctl_reset_in_transfer(0, R_ID, $urandom, k, CTL_RESET_ACT, k % 2, 1, rdata, request_edge, ack_edge, ok);
      if (ok && rdata !== ID_VALUE)
        fail($sformatf("reset (5.3): ID read %08h after a control reset", rdata));
    end

    // resets with no transfer, and an access in the first cycle after
    ctl_read(R_SCRATCH, old);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(urange(20, 200));
      ctl_claim();
      #(CTL_PERIOD * (real'($urandom % 100) / 100.0));
      ctl_rst_n = 0;
      #(CTL_PERIOD * (CTL_RESET_ACT + k % 4));
      ctl_rst_n = 1;
      ctl_busy = 0;
      expect_reg(R_ID, ID_VALUE, "ID right after a control reset");
      check_counters();
    end

    // the clk domain never noticed
    stop_traffic(20000);
    drain(6000);
    check_counters();
    expect_reg(R_SCRATCH, old, "SCRATCH after control resets");
  endtask

  // Control access with a core reset at a chosen offset from its request
  task automatic ctl_core_reset_in_transfer(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                                            input real offset, input int length,
                                            output bit [31:0] rdata, output bit acked_before);
    realtime fall_time;
    realtime ack_time;
    int      n;
    ctl_claim();
    rdata = 0;
    fall_time = 0;
    ack_time = 0;
    fork
      begin
        @(negedge ctl_clk);
        ctl_we = we;
        ctl_addr = addr;
        ctl_wdata = wdata;
        ctl_req = 1;
        n = 0;
        forever begin
          @(negedge ctl_clk);
          if (ctl_ack === 1'b1)
            break;
          n++;
          if (n > CTL_TIMEOUT) begin
            fail("reset (5.2): control access never completed around a core reset");
            break;
          end
        end
        ack_time = $realtime;
        rdata = ctl_rdata;
        @(negedge ctl_clk);
        ctl_req = 0;
        n = 0;
        while (ctl_ack !== 1'b0 && n < CTL_TIMEOUT) begin
          @(negedge ctl_clk);
          n++;
        end
        if (ctl_ack !== 1'b0)
          fail("reset (5.2): ctl_ack did not fall after ctl_req fell");
      end
      begin
        @(negedge ctl_clk);
        #(clk_period * offset + 0.001);
        fall_time = $realtime;
        rst_n = 0;
        #(clk_period * length);
        rst_n = 1;
      end
    join
    acked_before = ack_time < fall_time;
    ctl_busy = 0;
    wait_cycles(READY_RISE + 4);
  endtask

  // A short burst of traffic with a full drain and exact counters
  task automatic burst(input int packets);
    traffic_defaults();
    eg_ready_pct = 80;
    start_traffic(packets);
    wait_dispatched(packets, packets * 20 + 2000);
    stop_traffic(20000);
    drain(6000);
    check_counters();
  endtask

  task automatic check_after_core_reset();
    int x;
    expect_reg(R_ID, ID_VALUE, "ID");
    expect_reg(R_SCRATCH, 0, "SCRATCH after rst_n");
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    check_counters();
    manual_cores();
    add_held(3, tag_in($urandom % 4), ATOMIC, x);
    wait_response(x, 300);
    done(3);
    wait_released(x, 300);
  endtask

  task automatic run_reset_min();
    bit [31:0] rdata;
    bit [31:0] value;
    bit        acked_before;
    bit        ok;
    longint    request_edge;
    longint    ack_edge;

    // power-up at the minimum lengths, from whatever state the flops hold
    check_after_core_reset();
    burst(300);

    // core reset alone at its minimum, mid-traffic
    ctl_write(R_SCRATCH, 32'hdeadbeef);
    traffic_defaults();
    start_traffic(64'h7fffffff);
    wait_cycles(400);
    pulse_core_reset(RESET_ACT, 0.31);
    wait_cycles(READY_RISE + 2);
    stop_traffic(20000);
    drain(6000);
    check_after_core_reset();

    // control reset alone at its minimum, mid-traffic
    ctl_write(R_SCRATCH, 32'h0badcafe);
    traffic_defaults();
    start_traffic(64'h7fffffff);
    wait_cycles(300);
    ctl_claim();
    pulse_ctl_reset(CTL_RESET_ACT, 0.43);
    ctl_busy = 0;
    expect_reg(R_ID, ID_VALUE, "ID right after a control reset");
    stop_traffic(20000);
    drain(6000);
    check_counters();
    expect_reg(R_SCRATCH, 32'h0badcafe, "SCRATCH after a control reset");

    // both at their minimum: together, nested both ways and staggered
    for (int mode = 0; mode < 4; mode++) begin
      traffic_defaults();
      junk_in_reset = 1;
      start_traffic(64'h7fffffff);
      wait_cycles(urange(200, 400));
      ctl_claim();
      case (mode)
        0: fork
             pulse_core_reset(RESET_ACT, 0.0);
             pulse_ctl_reset(CTL_RESET_ACT, 0.0);
           join
        1: fork
             pulse_core_reset(RESET_ACT + 6, 0.0);
             pulse_ctl_reset(CTL_RESET_ACT, 0.5);
           join
        2: fork
             pulse_core_reset(RESET_ACT, 1.7);
             pulse_ctl_reset(CTL_RESET_ACT + 4, 0.0);
           join
        default: fork
             pulse_core_reset(RESET_ACT, 0.0);
             pulse_ctl_reset(CTL_RESET_ACT, 3.1);
           join
      endcase
      ctl_busy = 0;
      junk_in_reset = 0;
      wait_cycles(READY_RISE + 2);
      stop_traffic(20000);
      drain(6000);
      check_after_core_reset();
      burst(200);
    end

    // core reset at each cycle of a control transfer
    for (int k = 0; k < 36; k++) begin
      value = $urandom;
      ctl_write(R_SCRATCH, value);
      ctl_core_reset_in_transfer(0, R_SCRATCH, $urandom, real'(k) + 0.13 * (k % 7), RESET_ACT, rdata, acked_before);
      if (acked_before && rdata !== value)
        fail($sformatf("reset (5.2): read acknowledged before the reset returned %08h, expected %08h", rdata, value));
      if (!acked_before && rdata !== value && rdata !== 0)
        fail($sformatf("reset (5.2): read around a reset returned %08h, expected %08h or 0", rdata, value));
      expect_reg(R_SCRATCH, 0, "SCRATCH after rst_n");

      value = $urandom | 32'h1;
      ctl_core_reset_in_transfer(1, R_SCRATCH, value, real'(k) + 0.29 * (k % 5), RESET_ACT, rdata, acked_before);
      ctl_read(R_SCRATCH, rdata);
      if (acked_before && rdata !== 0)
        fail($sformatf("reset (5.2): a write performed before the reset survived it (%08h)", rdata));
      if (!acked_before && rdata !== value && rdata !== 0)
        fail($sformatf("reset (5.2): SCRATCH %08h after a write around a reset, expected %08h or 0", rdata, value));
    end

    // a request raised during the core reset waits for its end
    for (int k = 0; k < 4; k++) begin
      ctl_write(R_SCRATCH, 32'h5555aaaa);
      fork
        pulse_core_reset(RESET_ACT + 20, 0.2);
        begin
          wait_cycles(RESET_ACT + 2 + k);
          ctl_write(R_SCRATCH, 32'h12345678 + k);
        end
      join
      expect_reg(R_SCRATCH, 32'h12345678 + k, "SCRATCH written after a core reset");
    end

    // control reset at each cycle of a control transfer
    for (int k = 0; k < 10; k++) begin
      value = $urandom;
      ctl_reset_in_transfer(1, R_SCRATCH, value, k, CTL_RESET_ACT, k % 2, 1, rdata, request_edge, ack_edge, ok);
      expect_reg(R_SCRATCH, value, "SCRATCH after a write made again");
      ctl_reset_in_transfer(0, R_ID, $urandom, k, CTL_RESET_ACT, 1 - k % 2, 1, rdata, request_edge, ack_edge, ok);
      if (ok && rdata !== ID_VALUE)
        fail($sformatf("reset (5.3): ID read %08h after a control reset", rdata));
    end
    burst(300);
  endtask

  // ==========================================================================
  // sweep: every slot, set, way, group and core entry of every bank
  // ==========================================================================

  // Lone heads and a long flow take turns in the slots of one bank. The head
  // of the long flow is held, so each slot freed by a lone head is taken by a
  // done member of the long flow, and the allocator walks the whole bank. The
  // lone heads of a batch are finished while egress is held low, so several
  // done heads of one group of 32 wait for release credits together.
  task automatic sweep_slots(input int bank);
    int        holder;
    int        lone [16];
    int        member;
    int        kind;
    bit [31:0] flow_tag;
    int        placed;
    int        e;

    e = entries_per_bank;
    flow_tag = tag_in(bank);
    add_held(31, flow_tag, ORDERED, holder);
    placed = 1;
    while (placed < e) begin
      for (int i = 0; i < 16 && placed + i < e; i++) begin
        kind = (placed + i) % 3 == 0 ? UNTAGGED : ((placed + i) % 3 == 1 ? ATOMIC : ORDERED);
        add_held(i, tag_in(bank), kind, lone[i]);
      end
      wait_cycles(20);
      eg_hold_low = 1;
      for (int i = 0; i < 16 && placed + i < e; i++) begin
        if (model.owes(lone[i]))
          wait_response(lone[i], 300);
        done(i);
      end
      wait_cycles(30);
      eg_hold_low = 0;
      for (int i = 0; i < 16 && placed + i < e; i++)
        wait_released(lone[i], 600);
      for (int i = 0; i < 16 && placed < e; i++) begin
        add_held(16 + i % 15, flow_tag, ORDERED, member);
        done(16 + i % 15);
        placed++;
      end
    end
    settle();
    expect_status(R_BANK_FREE + 12'(4 * bank), 0, $sformatf("BANK_FREE%0d with every slot taken", bank));
    expect_not_released(member, 20);
    done(31);
    wait_released(holder, 300);
    wait_released(member, 4 * e + 2000);
    drain(4000);
    expect_status(R_BANK_FREE + 12'(4 * bank), e, $sformatf("BANK_FREE%0d after the long flow left", bank));
  endtask

  // Four flows of two entries open the four ways of every set, the second
  // entry done before its head and settled before the heads are done. Four
  // flows fit a set, so none joins the overflow list. The same tags then
  // open the ways again. The second entries are added after all four heads,
  // so their lookups find each way's valid bit long after it was set.
  task automatic sweep_ways(input int bank);
    int        head [4];
    int        second [4];
    int        again [4];
    bit [31:0] tag [4];
    for (int set = 0; set < 256; set++) begin
      for (int w = 0; w < 4; w++) begin
        tag[w] = tag_aimed(bank, set, $urandom);
        add_held(w, tag[w], ORDERED, head[w]);
      end
      for (int w = 0; w < 4; w++) begin
        add_held(4 + w, tag[w], ORDERED, second[w]);
        done(4 + w);
      end
      wait_cycles(20);
      expect_status(R_BANK_OVF + 12'(4 * bank), 0, $sformatf("BANK_OVF%0d with four flows in set %0d", bank, set));
      for (int w = 0; w < 4; w++)
        done(w);
      for (int w = 0; w < 4; w++)
        wait_released(second[w], 400);
      for (int w = 0; w < 4; w++) begin
        add_held(8 + w, tag[w], w % 2 == 0 ? ORDERED : ATOMIC, again[w]);
        if (model.owes(again[w]))
          wait_response(again[w], 300);
        done(8 + w);
      end
      for (int w = 0; w < 4; w++)
        wait_released(again[w], 400);
    end
    expect_status(R_BANK_OVF + 12'(4 * bank), 0, $sformatf("BANK_OVF%0d after every set was opened", bank));
  endtask

  // Add an entry and wait until its commit has reached the allocator, so
  // that the next add takes the next free slot of the same group
  task automatic add_placed(input int core, input bit [31:0] tag, input int kind, output int eid);
    add_held(core, tag, kind, eid);
    wait_cycles(10);
  endtask

  // Thirty-one lone heads fill one group of 32 slots. With egress held low,
  // six of them use up the release credits and the waiting place, and the
  // heads from the ninth slot of the group up are then done together, while
  // the seventh and eighth stay not done. Each release the search then finds
  // must be the lowest done head of the group.
  task automatic select_group(input int bank);
    int lone [31];
    for (int i = 0; i < 31; i++)
      add_placed(i, tag_in(bank), ORDERED, lone[i]);
    eg_hold_low = 1;
    for (int i = 0; i < 6; i++)
      done(i);
    wait_cycles(20);
    for (int i = 8; i < 31; i++)
      done(i);
    wait_cycles(20);
    eg_hold_low = 0;
    for (int i = 0; i < 31; i++)
      if (i < 6 || i > 7)
        wait_released(lone[i], 600);
    expect_not_released(lone[6], 10);
    done(6);
    done(7);
    wait_released(lone[6], 300);
    wait_released(lone[7], 300);
  endtask

  // Every slot of one bank in turn holds an UNTAGGED entry, then a head
  // whose core switches it to ATOMIC behind a head not yet done, then that
  // head. A long flow with its head held keeps every lower slot taken, and
  // each step leaves one done member of it in the slot just probed. Each
  // group of 32 slots also gets a search over many done heads at once.
  //   UNTAGGED entry: released with its ordered bit clear after a tagged
  //     entry was committed next to it
  //   ORDERED head: not released by the DONE of its neighbour, and no head
  //     response for its ATOMIC switch until the head ahead of it is done
  task automatic sweep_heads(input int bank);
    int        holder;
    int        lone;
    int        mover;
    int        blocker;
    int        member;
    bit [31:0] flow_tag;
    bit [31:0] blocker_tag;
    int        e;

    e = entries_per_bank;
    flow_tag = tag_in(bank);
    add_placed(31, flow_tag, ORDERED, holder);
    for (int s = 1; s < e; s++) begin
      if (s % 32 == 0 && s + 31 <= e)
        select_group(bank);
      if (s + 2 < e) begin
        blocker_tag = tag_in(bank);
        add_placed(0, tag_in(bank), UNTAGGED, lone);
        add_placed(1, tag_in(bank), ORDERED, mover);
        add_placed(2, blocker_tag, ORDERED, blocker);
        done(0);
        wait_released(lone, 300);
        switch_to(1, blocker_tag, ATOMIC);
        expect_no_response(mover, 24);
        done(2);
        wait_released(blocker, 300);
        wait_response(mover, 300);
        done(1);
        wait_released(mover, 300);
      end
      add_placed(3 + s % 28, flow_tag, ORDERED, member);
      done(3 + s % 28);
    end
    settle();
    expect_status(R_BANK_FREE + 12'(4 * bank), 0, $sformatf("BANK_FREE%0d with every slot taken", bank));
    done(31);
    wait_released(holder, 300);
    wait_released(member, 4 * e + 2000);
    drain(4000);
  endtask

  // Two entries of one tag in the overflow list of a full set, the second
  // done first, in one set of every group
  task automatic sweep_overflow(input int bank);
    int        way [4];
    int        list [2];
    bit [31:0] list_tag;
    for (int group = 0; group < 32; group++) begin
      for (int w = 0; w < 4; w++)
        add_held(w, tag_aimed(bank, 8 * group + group % 8, $urandom), ORDERED, way[w]);
      list_tag = tag_aimed(bank, 8 * group + group % 8, $urandom);
      add_held(4, list_tag, ORDERED, list[0]);
      add_held(5, list_tag, ORDERED, list[1]);
      done(5);
      expect_not_released(list[1], 30);
      done(4);
      wait_released(list[1], 300);
      for (int w = 0; w < 4; w++)
        done(w);
      for (int w = 0; w < 4; w++)
        wait_released(way[w], 300);
    end
    expect_status(R_BANK_OVF + 12'(4 * bank), 0, $sformatf("BANK_OVF%0d after the lists drained", bank));
  endtask

  // Every core moves its entry out of every bank to a tag and to the tag's
  // complement, which hashes to the same bank, so each bit of a switch
  // target is carried once as 1 and once as 0. A later work-add of the
  // target tag, done at once, must wait for the moved entry.
  task automatic sweep_moves();
    int        mover;
    int        later;
    int        other;
    bit [31:0] target;
    for (int c = 0; c < CORES; c++)
      for (int source = 0; source < 4; source++)
        for (int pass = 0; pass < 4; pass++) begin
          other = (c + 1) % CORES;
          target = tag_aimed(pass < 2 ? source : (source + 1) % 4, urange(0, 255), $urandom);
          if (pass % 2 == 1)
            target = ~target;
          add_held(c, tag_in(source), ORDERED, mover);
          switch_to(c, target, pass == 3 ? ATOMIC : ORDERED);
          wait_response(mover, 600);
          add_held(other, target, ORDERED, later);
          done(other);
          expect_not_released(later, 20);
          done(c);
          wait_released(mover, 300);
          wait_released(later, 300);
        end
  endtask

  // Twelve moves into one bank in one cycle, so the move-in queue fills
  task automatic sweep_move_bursts(input int bank);
    int        mover [12];
    longint    at_edge;
    for (int k = 0; k < 12; k++)
      add_held(k, tag_in((bank + 1 + k % 3) % 4), ORDERED, mover[k]);
    at_edge = soon(8);
    for (int k = 0; k < 12; k++)
      request_later(k, switch_word(k, tag_in(bank), k % 4 == 3 ? ATOMIC : ORDERED), at_edge);
    for (int k = 0; k < 12; k++)
      wait_request_sent(k, 200);
    for (int k = 0; k < 12; k++)
      wait_response(mover[k], 1500);
    for (int k = 0; k < 12; k++)
      done(k);
    for (int k = 0; k < 12; k++)
      wait_released(mover[k], 600);
  endtask

  task automatic run_sweep();
    traffic_defaults();
    manual_cores();
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    for (int b = 0; b < 4; b++)
      sweep_slots(b);
    for (int b = 0; b < 4; b++)
      sweep_ways(b);
    sweep_heads(0);
    for (int b = 0; b < 4; b++)
      sweep_overflow(b);
    sweep_moves();
    for (int b = 0; b < 4; b++)
      sweep_move_bursts(b);
    drain(4000);
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  // ==========================================================================
  // move_queue: two moves waiting in a bank while its slot search is blocked
  // ==========================================================================

  // Bank 1 is filled to four free slots, all in its last group of 32. A
  // work-add then claims the lowest of them, which hides that group from the
  // slot search for three cycles, while two moves from banks 2 and 3 arrive.
  // The add's arrival is swept against the moves', so that in some steps both
  // moves wait and the second arrives in the last blocked cycle. Each move
  // must then reach its own core's response and release exactly once.
  task automatic move_queue_step(input int bank, input int offset, input int gap);
    int        mover [2];
    int        added;
    longint    base;
    add_held(0, tag_in((bank + 1) % 4), ORDERED, mover[0]);
    add_held(4, tag_in((bank + 2) % 4), ORDERED, mover[1]);
    settle();
    base = soon(10);
    request_later(0, switch_word(0, tag_in(bank), ORDERED), base + 24);
    request_later(4, switch_word(4, tag_in(bank), ORDERED), base + 24 + gap);
    add_later(8, tag_in(bank), ORDERED, base + offset);
    wait_request_sent(0, 200);
    wait_request_sent(4, 200);
    wait_script_empty(400);
    added = last_script_eid;
    wait_response(mover[0], 600);
    wait_response(mover[1], 600);
    if (model.owes(added))
      wait_response(added, 300);
    done(8);
    done(0);
    done(4);
    wait_released(added, 300);
    wait_released(mover[0], 300);
    wait_released(mover[1], 300);
  endtask

  task automatic run_move_queue();
    int        holder;
    int        member;
    int        bank;
    int        e;
    bit [31:0] flow_tag;

    traffic_defaults();
    manual_cores();
    bank = 1;
    e = entries_per_bank;

    // A fast fill can leave holes a group or two ahead, so the last hundred
    // slots are taken one at a time, lowest first.
    flow_tag = tag_in(bank);
    add_held(31, flow_tag, ORDERED, holder);
    fill_flow(flow_tag, e - 101, 16, 30);
    settle();
    for (int i = 0; i < 96; i++) begin
      add_placed(16 + i % 15, flow_tag, ORDERED, member);
      done(16 + i % 15);
    end
    settle();
    expect_status(R_BANK_FREE + 12'(4 * bank), 4, $sformatf("BANK_FREE%0d with four slots left", bank));

    // A lost move leaves the bank one slot short for every later step, so the
    // sweep stops at the first failed check.
    for (int gap = 0; gap < 3 && model.errors == 0; gap++)
      for (int offset = 0; offset < 48 && model.errors == 0; offset++)
        move_queue_step(bank, offset, gap);
    expect_status(R_BANK_FREE + 12'(4 * bank), 4, $sformatf("BANK_FREE%0d after the moves left", bank));

    done(31);
    wait_released(holder, 300);
    wait_released(member, 4 * e + 2000);
    drain(4000);
    check_bank_status(e, e, e, e, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  // ==========================================================================
  // fullset: the rate while one set stays full and its overflow list holds a member
  // ==========================================================================

  localparam int  HELD_FIRST  = CORES - 5;
  localparam real RATE_MARGIN = 0.03;

  bit [31:0]    fullset_pool[$];
  bit           fullset_running;
  bit           fullset_watching;
  int           fullset_reads;

  // Workload tags for a bank with one full set. No tag of the set's group is
  // kept, since a new tag of that group joins the list behind the held member
  // and waits there for the whole run. No other set of the bank gets more than
  // four tags, so no other set can fill. Only these two limits make the list's
  // length exact.
  function automatic void fullset_tags(int bank, int group);
    int per_set [256];
    int set;
    for (int s = 0; s < 256; s++)
      per_set[s] = 0;
    fullset_pool.delete();
    while (fullset_pool.size() < 1024) begin
      bit [31:0] tag;
      tag = $urandom;
      set = tag_set(tag);
      if (tag_bank(tag) == bank) begin
        if (set / 8 == group || per_set[set] == 4)
          continue;
        per_set[set]++;
      end
      fullset_pool.push_back(tag);
    end
  endfunction

  // Workload settings with the held cores left out and the pool above
  function automatic void fullset_defaults();
    traffic_defaults();
    tag_pool = fullset_pool;
    for (int c = HELD_FIRST; c < CORES; c++)
      core_auto[c] = 0;
  endfunction

  // Saturating workload traffic, rate over the workload run's steady window.
  // With watch set, BANK_OVF of the bank is read while the traffic runs and
  // must stay at the one held member.
  task automatic fullset_traffic(input int bank, input longint packets, input bit watch,
                                 output real cpp, output real spp, output int reads);
    longint    start_count;
    longint    start_cycle;
    longint    window_start;
    longint    window_end;
    longint    first;
    longint    last;
    longint    switch_sum;
    longint    count;
    bit [31:0] listed;

    fullset_defaults();
    start_count = releases;
    start_cycle = cyc;
    fullset_reads = 0;
    fullset_running = 1;
    fullset_watching = watch;
    start_traffic(packets);

    // list length and counters read while traffic runs
    fork
      begin
        while (fullset_running && fullset_watching) begin
          ctl_read(R_BANK_OVF + 12'(4 * bank), listed);
          fullset_reads++;
          if (listed != 1) begin
            fail($sformatf("fullset (3.8): BANK_OVF%0d read %0d under load, expected the 1 held member", bank, listed));
            break;
          end
          if (fullset_reads % 16 == 0)
            check_counters();
          wait_cycles(100);
        end
        fullset_watching = 0;
      end
    join_none

    wait_dispatched(packets, packets * 6);
    stop_traffic(5000);
    fullset_running = 0;
    while (fullset_watching)
      @(posedge clk);
    reads = fullset_reads;

    // steady window as in the workload run
    window_start = start_count + packets / 6;
    window_end = start_count + packets * 9 / 10 - 1;
    if (release_edges.size() <= window_end) begin
      cpp = real'(cyc - start_cycle) / real'(releases > start_count ? releases - start_count : 1);
      spp = 0.0;
      fail($sformatf("fullset (3.9): %0d of %0d packets released in %0d cycles", releases - start_count,
                     packets, cyc - start_cycle));
      return;
    end
    first = release_edges[window_start];
    last = release_edges[window_end];
    cpp = real'(last - first) / real'(window_end - window_start);
    switch_sum = 0;
    count = 0;
    for (int i = model.first_after_reset; i < model.entry_count; i++)
      if (model.e_shown[i] >= first && model.e_shown[i] <= last) begin
        switch_sum += model.e_switches[i];
        count++;
      end
    spp = count > 0 ? real'(switch_sum) / real'(count) : 0.0;
  endtask

  // One bank: the rate without and then with a full set and one overflow
  // member, from the same cores and tags
  task automatic fullset_in_bank(input int bank, input int set, input longint packets);
    int        way [4];
    int        member;
    real       open_cpp;
    real       open_spp;
    real       full_cpp;
    real       full_spp;
    int        reads;

    fullset_tags(bank, set / 8);
    fullset_traffic(bank, packets, 0, open_cpp, open_spp, reads);
    drain(4000);
    manual_cores();

    // four held flows fill the set, and a fifth held flow joins the list
    for (int i = 0; i < 4; i++)
      add_held(HELD_FIRST + i, tag_aimed(bank, set, $urandom), ORDERED, way[i]);
    add_held(HELD_FIRST + 4, tag_aimed(bank, set, $urandom), ORDERED, member);
    settle();
    check_one_bank(bank, 5, 1, 1);

    fullset_traffic(bank, packets, 1, full_cpp, full_spp, reads);
    expect_status(R_BANK_OVF + 12'(4 * bank), 1, $sformatf("BANK_OVF%0d after the traffic", bank));
    for (int i = 0; i < 4; i++)
      if (model.e_shown[way[i]] >= 0)
        fail($sformatf("fullset (3.7): held entry %0d released before its DONE", way[i]));
    if (model.e_shown[member] >= 0)
      fail($sformatf("fullset (3.7): held overflow member %0d released before its DONE", member));

    $display("fullset: bank %0d set %0d, %0.3f cycles per packet with the set full and one member listed, %0.3f without",
             bank, set, full_cpp, open_cpp);
    $display("fullset: bank %0d, %0.3f and %0.3f switches per packet, BANK_OVF%0d read %0d times under load",
             bank, full_spp, open_spp, bank, reads);

    // The held cores leave 27 to offer load, and the loop of each core bounds
    // the rate, so the rate is compared with the same cores' rate before the
    // set filled rather than with the limit of 2.0.
    if (full_cpp > open_cpp * (1.0 + RATE_MARGIN))
      fail($sformatf("rate (3.8, 3.9): %0.3f cycles per packet with a full set in bank %0d, %0.3f before it filled",
                     full_cpp, bank, open_cpp));
    if (full_spp < 2.0)
      fail($sformatf("fullset: %0.3f switches per packet, expected at least 2.0", full_spp));
    if (reads < 10)
      fail($sformatf("fullset: BANK_OVF%0d read only %0d times under load", bank, reads));

    // release the set and its member
    for (int i = 0; i < 4; i++)
      done(HELD_FIRST + i);
    done(HELD_FIRST + 4);
    for (int i = 0; i < 4; i++)
      wait_released(way[i], 600);
    wait_released(member, 600);
    stop_traffic(20000);
    drain(20000);
    manual_cores();
    check_one_bank(bank, 0, 0, 1);
    check_counters();
  endtask

  task automatic run_fullset();
    longint packets;
    if (!$value$plusargs("packets=%d", packets))
      packets = 6000;
    traffic_defaults();
    manual_cores();
    fullset_in_bank(1, 77, packets);
    if (!$test$plusargs("one_bank")) begin
      fullset_in_bank(0, 130, packets);
      fullset_in_bank(2, 9, packets);
      fullset_in_bank(3, 250, packets);
    end
  endtask

  // ==========================================================================
  // reset_flows: tags of a flow and of an overflow list used again after rst_n
  // ==========================================================================

  // The commit stage of a bank's append pipeline keeps its last operation's
  // fields through a reset, since they have no reset of their own. Each step
  // therefore ends with that operation opening a flow, or joining the
  // overflow list, and resets with the bank at rest. A commit that fired
  // again after the reset would bring back the flow's way or the list member,
  // and the tag used again would then wait behind a slot that nothing releases.
  task automatic reset_flows_in_bank(input int bank, input int set);
    int        way [4];
    int        member;
    int        again;
    bit [31:0] flow_tag;
    bit [31:0] list_tag;

    // flow opened last
    flow_tag = tag_aimed(bank, set, $urandom);
    add_held(0, flow_tag, ORDERED, member);
    settle();
    pulse_core_reset(RESET_ACT, 0.3);
    wait_cycles(READY_RISE + 4);
    check_one_bank(bank, 0, 0, 1);
    add_held(1, flow_tag, ATOMIC, again);
    wait_response(again, 300);
    done(1);
    wait_released(again, 300);
    settle();

    // overflow member joined last
    for (int i = 0; i < 4; i++)
      add_held(i, tag_aimed(bank, set, $urandom), ORDERED, way[i]);
    list_tag = tag_aimed(bank, set, $urandom);
    add_held(4, list_tag, ORDERED, member);
    settle();
    check_one_bank(bank, 5, 1, 0);
    pulse_core_reset(RESET_ACT, 0.3);
    wait_cycles(READY_RISE + 4);
    check_one_bank(bank, 0, 0, 1);
    add_held(5, list_tag, ATOMIC, again);
    wait_response(again, 300);
    done(5);
    wait_released(again, 300);
    settle();
  endtask

  task automatic run_reset_flows();
    traffic_defaults();
    manual_cores();
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    for (int b = 0; b < 4; b++)
      reset_flows_in_bank(b, urange(0, 255));
    drain(2000);
    check_bank_status(entries_per_bank, entries_per_bank, entries_per_bank, entries_per_bank, 0, 0, 0, 0, 0);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    bit [31:0] config_word;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    model = new(1024);
    model.trace = $test$plusargs("trace");
    finished = 0;
    in_reset = 1;
    reset_acted = 0;
    reset_fall_cyc = 0;
    reset_rise_edge = 0;
    ready_seen_after_reset = 0;
    ready_checked = 0;
    junk_in_reset = 0;
    ctl_in_reset = 1;
    ctl_reset_fall = 0;
    ctl_reset_rise = 0;
    wa_busy = 0;
    wa_owner = -1;
    wa_word = 0;
    script_accepted = 0;
    last_script_eid = -1;
    dispatch_on = 0;
    dispatch_limit = 0;
    dispatched = 0;
    eg_shown = 0;
    eg_shown_word = 0;
    releases = 0;
    responses = 0;
    ctl_busy = 0;
    ctl_ack_prev = 0;
    ctl_rdata_prev = 0;
    ctl_req_sampled = 0;
    ctl_req_sampled_prev = 0;
    figure_cpp = 0.0;
    figure_spp = 0.0;
    storm_watch = 0;
    storm_cores = 0;
    for (int c = 0; c < CORES; c++) begin
      core_auto[c] = 0;
      core_state[c] = CS_IDLE;
      core_eid[c] = -1;
      core_switches_left[c] = 0;
      core_timer[c] = 0;
      core_req_valid[c] = 0;
      core_req_word[c] = 0;
      core_req_at[c] = 0;
      core_req_edge[c] = 0;
      core_req_count[c] = 0;
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      cluster_last[k] = 0;
      cluster_busy[k] = 0;
      cluster_core[k] = 0;
    end
    traffic_defaults();
    manual_cores();
    wa_valid = 0;
    wa_data = 0;
    cc_valid = 0;
    for (int k = 0; k < CLUSTERS; k++)
      cc_data[k] = 0;
    eg_ready = 1;
    ctl_req = 0;
    ctl_we = 0;
    ctl_addr = 0;
    ctl_wdata = 0;
    scan_en = 0;
    scan_in = 0;

    case (test_name)
      "workload":   max_cycles = 60000;
      "sweep":      max_cycles = 2000000;
      "fullset":    max_cycles = 400000;
      default:      max_cycles = 200000;
    endcase
    if (test_name == "reset_min")
      power_up(RESET_ACT, CTL_RESET_ACT);
    else
      power_up(RESET_ACT + 4, CTL_RESET_ACT + 1);

    ctl_read(R_CONFIG, config_word);
    entries_per_bank = int'(config_word[10:0]);
    model.entries_per_bank = entries_per_bank;
    if (config_word[15:12] != 4 || config_word[23:16] != 8 || entries_per_bank == 0)
      fail($sformatf("register (4.2): CONFIG %08h, expected 4 banks, 8 pool places and entries per bank", config_word));
    $display("run %s, seed %0d, clk %0.4f ns, %0d entries per bank", test_name, seed, clk_period, entries_per_bank);

    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "latency_corner": run_latency_corner();
      "ordering":       run_ordering();
      "registers":      run_registers();
      "overflow":       run_overflow();
      "bankfull":       run_bankfull();
      "entries":        run_entries();
      "backpressure":   run_backpressure();
      "random":         run_random();
      "reset_core":     run_reset_core();
      "reset_ctl":      run_reset_ctl();
      "reset_min":      run_reset_min();
      "sweep":          run_sweep();
      "move_queue":     run_move_queue();
      "fullset":        run_fullset();
      "reset_flows":    run_reset_flows();
      "switch_storm":   run_switch_storm();
      default:          fail($sformatf("bench: unknown test %s", test_name));
    endcase

    model.final_check();
    model.latency_report();
    finished = 1;
    $display("run %s: %0d cycles, %0d work-adds, %0d released, %0d responses", test_name, cyc,
             model.entry_count, releases, responses);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", model.errors, model.first_error);
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (!finished && max_cycles > 0 && cyc > max_cycles + 40000) begin
      $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, cyc);
      $error("watchdog");
      $finish;
    end
  end

endmodule
