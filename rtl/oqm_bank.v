// =============================================================================
// oqm_bank.v  order-list bank partition
// =============================================================================

`include "oqm_config.vh"

module oqm_bank #(
  parameter ENTRIES_PER_BANK = `OQM_ENTRIES_PER_BANK
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        scan_en,
  input  wire [5:0]  scan_in,
  output wire [5:0]  scan_out,

  input  wire        add_valid,
  input  wire [31:0] add_tag,
  input  wire [7:0]  add_set,
  input  wire [1:0]  add_type,
  input  wire [4:0]  add_core,
  input  wire [11:0] add_desc,
  output wire        add_credit,

  input  wire        mark_valid,
  input  wire [1:0]  mark_op,
  input  wire [9:0]  mark_slot,
  input  wire [11:0] mark_desc,
  input  wire [4:0]  mark_core,
  input  wire [31:0] mark_tag,
  input  wire [7:0]  mark_set,
  input  wire [1:0]  mark_type,
  input  wire [1:0]  mark_bank,
  input  wire        mark_xbank,

  input  wire        mo_gnt,
  output wire        mo_valid,
  output wire [31:0] mo_tag,
  output wire [7:0]  mo_set,
  output wire [1:0]  mo_type,
  output wire [1:0]  mo_bank,
  output wire [4:0]  mo_core,
  output wire [11:0] mo_desc,

  input  wire        mi_req,
  output wire        mi_gnt,
  output wire        mi_recall,
  input  wire        mi_return,
  input  wire        mi_valid,
  input  wire [31:0] mi_tag,
  input  wire [7:0]  mi_set,
  input  wire [1:0]  mi_type,
  input  wire [4:0]  mi_core,
  input  wire [11:0] mi_desc,

  output wire        rel_valid,
  output wire [11:0] rel_desc,
  output wire [9:0]  rel_slot,
  output wire [4:0]  rel_core,
  output wire        rel_ordered,
  input  wire        rel_credit,

  output wire        evt_commit_valid,
  output wire [4:0]  evt_commit_core,
  output wire [9:0]  evt_commit_slot,
  output wire        evt_commit_move,
  output wire        evt_head_valid,
  output wire [4:0]  evt_head_core,

  output wire [10:0] stat_free,
  output wire [10:0] stat_ovf
);

  // Scan chains are stitched by the flow
  assign scan_out = 6'd0;

  // ---------------------------------------------------------------------------
  // Reset and input registers
  // ---------------------------------------------------------------------------

  reg rst;

  always @(posedge clk) begin
    rst <= ~rst_n;
  end

  reg        add_valid_q;
  reg [31:0] add_tag_q;
  reg [7:0]  add_set_q;
  reg [1:0]  add_type_q;
  reg [4:0]  add_core_q;
  reg [11:0] add_desc_q;

  reg        mark_valid_q;
  reg        mark_done_q;
  reg        mark_switch_q;
  reg [1:0]  mark_op_q;
  reg [9:0]  mark_slot_q;
  reg [31:0] mark_high_q;
  reg [31:0] mark_low_q;
  reg [11:0] mark_desc_q;
  reg [4:0]  mark_core_q;
  reg [31:0] mark_tag_q;
  reg [7:0]  mark_set_q;
  reg [1:0]  mark_type_q;
  reg [1:0]  mark_bank_q;
  reg        mark_xbank_q;

  reg        mo_gnt_q;
  reg        mi_req_q;
  reg        mi_return_q;
  reg        mi_valid_q;
  reg [31:0] mi_tag_q;
  reg [7:0]  mi_set_q;
  reg [1:0]  mi_type_q;
  reg [4:0]  mi_core_q;
  reg [11:0] mi_desc_q;
  reg        rel_credit_q;

  always @(posedge clk) begin
    if (rst) begin
      add_valid_q   <= 1'b0;
      mark_valid_q  <= 1'b0;
      mark_done_q   <= 1'b0;
      mark_switch_q <= 1'b0;
      mo_gnt_q      <= 1'b0;
      mi_req_q      <= 1'b0;
      mi_return_q   <= 1'b0;
      mi_valid_q    <= 1'b0;
      rel_credit_q  <= 1'b0;
    end else begin
      add_valid_q   <= add_valid;
      mark_valid_q  <= mark_valid;
      mark_done_q   <= mark_valid & (mark_op == 2'd1);
      mark_switch_q <= mark_valid & (mark_op == 2'd2);
      mo_gnt_q      <= mo_gnt;
      mi_req_q      <= mi_req;
      mi_return_q   <= mi_return;
      mi_valid_q    <= mi_valid;
      rel_credit_q  <= rel_credit;
    end
  end

  always @(posedge clk) begin
    add_tag_q    <= add_tag;
    add_set_q    <= add_set;
    add_type_q   <= add_type;
    add_core_q   <= add_core;
    add_desc_q   <= add_desc;
    mark_op_q    <= mark_op;
    mark_slot_q  <= mark_slot;
    // The mark slot also arrives decoded, because the fast path looks up its
    // head flop early in the cycle
    mark_high_q  <= 32'd1 << mark_slot[9:5];
    mark_low_q   <= 32'd1 << mark_slot[4:0];
    mark_desc_q  <= mark_desc;
    mark_core_q  <= mark_core;
    mark_tag_q   <= mark_tag;
    mark_set_q   <= mark_set;
    mark_type_q  <= mark_type;
    mark_bank_q  <= mark_bank;
    mark_xbank_q <= mark_xbank;
    mi_tag_q     <= mi_tag;
    mi_set_q     <= mi_set;
    mi_type_q    <= mi_type;
    mi_core_q    <= mi_core;
    mi_desc_q    <= mi_desc;
  end

  // ---------------------------------------------------------------------------
  // Nets between the units
  // ---------------------------------------------------------------------------

  wire [ENTRIES_PER_BANK-1:0] free_slots;
  wire [ENTRIES_PER_BANK-1:0] work;
  wire [ENTRIES_PER_BANK-1:0] remote;
  wire [ENTRIES_PER_BANK-1:0] done_bits;
  wire [ENTRIES_PER_BANK-1:0] switch_bits;
  wire                        credit_ok;
  wire                        relink_ok;

  wire        state_done;
  wire        state_switch;
  wire        state_retype;
  wire        state_xbank;
  wire [4:0]  switch_core;
  wire [31:0] switch_tag;
  wire [7:0]  switch_set;
  wire [1:0]  switch_type;
  wire [1:0]  switch_bank;

  wire        commit_valid;
  wire [9:0]  commit_slot;
  wire        commit_alloc;
  wire        commit_head;
  wire        commit_untagged;
  wire        commit_atomic;
  wire        commit_notified;
  wire [4:0]  commit_core;
  wire        link_valid;
  wire [9:0]  link_slot;

  wire        depart_valid;
  wire        depart_free;
  wire        notify_valid;
  wire [9:0]  engine_slot;
  wire        head_valid;
  wire [9:0]  head_slot;

  wire [9:0]  read_slot;
  wire        read_next_valid;
  wire        read_untagged;
  wire [4:0]  read_core;
  wire        mark_head;
  wire [31:0] select_high;
  wire [31:0] select_low;
  wire        select_done;
  wire        select_switch;
  wire        select_xbank;

  wire        clear_valid;
  wire [7:0]  clear_set;
  wire [1:0]  clear_way;
  wire        overflow_leave;
  wire [4:0]  overflow_group;
  wire        overflow_next_valid;
  wire [9:0]  overflow_next;
  wire        overflow_empty;
  wire        overflow_valid;
  wire [9:0]  overflow_head;

  wire        relink_push;
  wire [9:0]  relink_slot;
  wire [4:0]  relink_core;
  wire [11:0] relink_desc;
  wire [31:0] relink_tag;
  wire [7:0]  relink_set;
  wire [1:0]  relink_type;
  wire [1:0]  relink_count;

  wire        slot_valid;
  wire [9:0]  slot;
  wire        add_room;
  wire        early_room;
  wire [3:0]  add_held;
  wire [2:0]  add_prepaid;
  wire        head_paid;
  wire        claim_valid;
  wire [9:0]  claim_slot;
  wire        claim_move;
  wire        claim_hold;

  wire [3:0]   tag_ce;
  wire [3:0]   tag_we;
  wire [7:0]   tag_addr;
  wire [63:0]  tag_wdata;
  wire [255:0] tag_rdata;

  wire [3:0]   link_we;
  wire [31:0]  link_addr;
  wire [127:0] link_wdata;
  wire [127:0] link_rdata;
  wire [1:0]   hold_valid;
  wire [19:0]  hold_slot;
  wire [63:0]  hold_word;
  wire         link_chain;
  wire [9:0]   link_chain_slot;
  wire         link_other;
  wire [9:0]   link_other_slot;
  wire [3:0]   read_lines;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  oqm_bank_req u_req (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .mark_valid   (mark_valid_q),
    .mark_op      (mark_op_q),
    .mark_core    (mark_core_q),
    .mark_tag     (mark_tag_q),
    .mark_set     (mark_set_q),
    .mark_type    (mark_type_q),
    .mark_bank    (mark_bank_q),
    .mark_xbank   (mark_xbank_q),
    .state_done   (state_done),
    .state_switch (state_switch),
    .state_retype (state_retype),
    .state_xbank  (state_xbank),
    .switch_core  (switch_core),
    .switch_tag   (switch_tag),
    .switch_set   (switch_set),
    .switch_type  (switch_type),
    .switch_bank  (switch_bank)
  );

  oqm_bank_state #(
    .ENTRIES (ENTRIES_PER_BANK)
  ) u_state (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .commit_alloc    (commit_alloc),
    .commit_head     (commit_head),
    .commit_untagged (commit_untagged),
    .commit_atomic   (commit_atomic & ~commit_notified),
    .commit_core     (commit_core),
    .link_valid      (link_valid),
    .link_slot       (link_slot),
    .mark_done       (state_done),
    .mark_switch     (state_switch),
    .mark_retype     (state_retype),
    .mark_high_lines (mark_high_q),
    .mark_low_lines  (mark_low_q),
    .mark_xbank      (state_xbank),
    .depart_valid    (depart_valid),
    .depart_free     (depart_free),
    .notify_valid    (notify_valid),
    .engine_slot     (engine_slot),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .read_slot       (read_slot),
    .read_next_valid (read_next_valid),
    .read_untagged   (read_untagged),
    .read_core       (read_core),
    .mark_head       (mark_head),
    .select_high     (select_high),
    .select_low      (select_low),
    .select_done     (select_done),
    .select_switch   (select_switch),
    .select_xbank    (select_xbank),
    .credit_ok       (credit_ok),
    .relink_ok       (relink_ok),
    .free_slots      (free_slots),
    .work            (work),
    .remote          (remote),
    .done_bits       (done_bits),
    .switch_bits     (switch_bits)
  );

  oqm_bank_alloc #(
    .ENTRIES (ENTRIES_PER_BANK)
  ) u_alloc (
    .clk           (clk),
    .rst           (rst),
    .free_slots    (free_slots),
    .claim_valid   (claim_valid),
    .claim_slot    (claim_slot),
    .claim_move    (claim_move),
    .claim_hold    (claim_hold),
    .release_valid (depart_valid & depart_free),
    .demand        (mi_req_q),
    .returned      (mi_return_q),
    .mi_gnt        (mi_gnt),
    .mi_recall     (mi_recall),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .add_held      (add_held),
    .add_prepaid   (add_prepaid),
    .head_paid     (head_paid),
    .add_room      (add_room),
    .early_room    (early_room),
    .stat_free     (stat_free)
  );

  oqm_bank_append u_append (
    .clk                 (clk),
    .rst                 (rst),
    .add_valid           (add_valid_q),
    .add_tag             (add_tag_q),
    .add_set             (add_set_q),
    .add_type            (add_type_q),
    .add_core            (add_core_q),
    .add_desc            (add_desc_q),
    .add_credit          (add_credit),
    .mi_valid            (mi_valid_q),
    .mi_tag              (mi_tag_q),
    .mi_set              (mi_set_q),
    .mi_type             (mi_type_q),
    .mi_core             (mi_core_q),
    .mi_desc             (mi_desc_q),
    .relink_push         (relink_push),
    .relink_slot         (relink_slot),
    .relink_core         (relink_core),
    .relink_desc         (relink_desc),
    .relink_tag          (relink_tag),
    .relink_set          (relink_set),
    .relink_type         (relink_type),
    .relink_count        (relink_count),
    .slot_valid          (slot_valid),
    .slot                (slot),
    .add_room            (add_room),
    .early_room          (early_room),
    .add_held            (add_held),
    .add_prepaid         (add_prepaid),
    .head_paid           (head_paid),
    .claim_valid         (claim_valid),
    .claim_slot          (claim_slot),
    .claim_move          (claim_move),
    .claim_hold          (claim_hold),
    .tag_ce              (tag_ce),
    .tag_we              (tag_we),
    .tag_addr            (tag_addr),
    .tag_wdata           (tag_wdata),
    .tag_rdata           (tag_rdata),
    .read_lines          (read_lines),
    .link_we             (link_we),
    .link_addr           (link_addr),
    .link_wdata          (link_wdata),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot),
    .hold_word           (hold_word),
    .commit_valid        (commit_valid),
    .commit_slot         (commit_slot),
    .commit_alloc        (commit_alloc),
    .commit_head         (commit_head),
    .commit_untagged     (commit_untagged),
    .commit_atomic       (commit_atomic),
    .commit_core         (commit_core),
    .link_valid          (link_valid),
    .link_slot           (link_slot),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .clear_way           (clear_way),
    .overflow_leave      (overflow_leave),
    .overflow_group      (overflow_group),
    .overflow_next_valid (overflow_next_valid),
    .overflow_next       (overflow_next),
    .overflow_empty      (overflow_empty),
    .overflow_valid      (overflow_valid),
    .overflow_head       (overflow_head),
    .evt_commit_valid    (evt_commit_valid),
    .evt_commit_core     (evt_commit_core),
    .evt_commit_slot     (evt_commit_slot),
    .evt_commit_move     (evt_commit_move),
    .stat_ovf            (stat_ovf)
  );

  oqm_bank_hol #(
    .ENTRIES (ENTRIES_PER_BANK)
  ) u_hol (
    .clk                 (clk),
    .rst                 (rst),
    .mark_done           (mark_done_q),
    .mark_switch         (mark_switch_q),
    .mark_xbank          (mark_xbank_q),
    .mark_slot           (mark_slot_q),
    .mark_desc           (mark_desc_q),
    .mo_gnt              (mo_gnt_q),
    .rel_credit          (rel_credit_q),
    .credit_ok           (credit_ok),
    .relink_ok           (relink_ok),
    .work                (work),
    .remote              (remote),
    .done_bits           (done_bits),
    .switch_bits         (switch_bits),
    .mark_head           (mark_head),
    .read_slot           (read_slot),
    .read_next_valid     (read_next_valid),
    .read_untagged       (read_untagged),
    .read_core           (read_core),
    .select_high         (select_high),
    .select_low          (select_low),
    .select_done         (select_done),
    .select_switch       (select_switch),
    .select_xbank        (select_xbank),
    .depart_valid        (depart_valid),
    .depart_free         (depart_free),
    .notify_valid        (notify_valid),
    .engine_slot         (engine_slot),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .link_rdata          (link_rdata),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot),
    .hold_word           (hold_word),
    .link_chain          (link_chain),
    .link_chain_slot     (link_chain_slot),
    .link_other          (link_other),
    .link_other_slot     (link_other_slot),
    .append_link_valid   (link_valid),
    .append_link_tail    (link_slot),
    .append_new_slot     (commit_slot),
    .commit_valid        (commit_valid),
    .commit_head         (commit_head),
    .commit_atomic       (commit_atomic),
    .commit_core         (commit_core),
    .commit_notified     (commit_notified),
    .relink_count        (relink_count),
    .overflow_valid      (overflow_valid),
    .overflow_head       (overflow_head),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .clear_way           (clear_way),
    .overflow_leave      (overflow_leave),
    .overflow_group      (overflow_group),
    .overflow_next_valid (overflow_next_valid),
    .overflow_next       (overflow_next),
    .overflow_empty      (overflow_empty),
    .relink_push         (relink_push),
    .relink_slot         (relink_slot),
    .relink_core         (relink_core),
    .relink_desc         (relink_desc),
    .relink_tag          (relink_tag),
    .relink_set          (relink_set),
    .relink_type         (relink_type),
    .switch_core         (switch_core),
    .switch_tag          (switch_tag),
    .switch_set          (switch_set),
    .switch_type         (switch_type),
    .switch_bank         (switch_bank),
    .rel_valid           (rel_valid),
    .rel_desc            (rel_desc),
    .rel_slot            (rel_slot),
    .rel_core            (rel_core),
    .rel_ordered         (rel_ordered),
    .mo_valid            (mo_valid),
    .mo_tag              (mo_tag),
    .mo_set              (mo_set),
    .mo_type             (mo_type),
    .mo_bank             (mo_bank),
    .mo_core             (mo_core),
    .mo_desc             (mo_desc),
    .evt_head_valid      (evt_head_valid),
    .evt_head_core       (evt_head_core)
  );

  // ---------------------------------------------------------------------------
  // Tag table, one way per macro
  // ---------------------------------------------------------------------------

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : tag_way
      oqm_sram_256x64 u_tag (
        .clk   (clk),
        .ce    (tag_ce[w]),
        .we    (tag_we[w]),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata[64*w +: 64])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Link table, slot bits 1:0 choose the macro
  // ---------------------------------------------------------------------------

  // An engine read wins the macro, and the append unit holds a write that
  // meets one. The chain decision arrives last, so it selects between two
  // ready addresses.
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : link_bank
      wire       chain_here;
      wire       other_here;
      wire [7:0] chain_address;
      wire [7:0] other_address;
      wire       enable;
      wire [7:0] address;

      assign chain_here    = (link_chain_slot[1:0] == m);
      assign other_here    = link_other & (link_other_slot[1:0] == m);
      assign chain_address = chain_here ? link_chain_slot[9:2] : link_addr[8*m +: 8];
      assign other_address = other_here ? link_other_slot[9:2] : link_addr[8*m +: 8];

      assign read_lines[m] = link_chain ? chain_here : other_here;
      assign enable        = link_we[m] | read_lines[m];
      assign address       = link_chain ? chain_address : other_address;

      oqm_sram_256x32 u_link (
        .clk   (clk),
        .ce    (enable),
        .we    (link_we[m]),
        .addr  (address),
        .wdata (link_wdata[32*m +: 32]),
        .rdata (link_rdata[32*m +: 32])
      );
    end
  endgenerate

endmodule
