// =============================================================================
// vireo_oqm.v  packet-ordering queue manager, top level
// =============================================================================

`include "oqm_config.vh"

module vireo_oqm (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_clk,
  input  wire         ctl_rst_n,

  input  wire         wa_valid,
  output wire         wa_ready,
  input  wire [127:0] wa_data,

  input  wire         cc0_valid,
  output wire         cc0_ready,
  input  wire [47:0]  cc0_data,
  output wire         cc0_rsp_valid,
  output wire [1:0]   cc0_rsp_core,

  input  wire         cc1_valid,
  output wire         cc1_ready,
  input  wire [47:0]  cc1_data,
  output wire         cc1_rsp_valid,
  output wire [1:0]   cc1_rsp_core,

  input  wire         cc2_valid,
  output wire         cc2_ready,
  input  wire [47:0]  cc2_data,
  output wire         cc2_rsp_valid,
  output wire [1:0]   cc2_rsp_core,

  input  wire         cc3_valid,
  output wire         cc3_ready,
  input  wire [47:0]  cc3_data,
  output wire         cc3_rsp_valid,
  output wire [1:0]   cc3_rsp_core,

  input  wire         cc4_valid,
  output wire         cc4_ready,
  input  wire [47:0]  cc4_data,
  output wire         cc4_rsp_valid,
  output wire [1:0]   cc4_rsp_core,

  input  wire         cc5_valid,
  output wire         cc5_ready,
  input  wire [47:0]  cc5_data,
  output wire         cc5_rsp_valid,
  output wire [1:0]   cc5_rsp_core,

  input  wire         cc6_valid,
  output wire         cc6_ready,
  input  wire [47:0]  cc6_data,
  output wire         cc6_rsp_valid,
  output wire [1:0]   cc6_rsp_core,

  input  wire         cc7_valid,
  output wire         cc7_ready,
  input  wire [47:0]  cc7_data,
  output wire         cc7_rsp_valid,
  output wire [1:0]   cc7_rsp_core,

  output wire         eg_valid,
  input  wire         eg_ready,
  output wire [95:0]  eg_data,

  input  wire         ctl_req,
  input  wire         ctl_we,
  input  wire [11:0]  ctl_addr,
  input  wire [31:0]  ctl_wdata,
  output wire         ctl_ack,
  output wire [31:0]  ctl_rdata,

  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

  // Slots of each bank, as the banks take them
  localparam ENTRIES_PER_BANK = `OQM_ENTRIES_PER_BANK;

  // Rows of the add tracker, and DONE requesters at each bank's crossbar
  // input: the 32 DONE outboxes and the rows
  localparam ADD_ROWS = 12;
  localparam DONES    = 32 + ADD_ROWS;

  // ===========================================================================
  // Resets
  // ===========================================================================

  wire rst_early;
  wire rst;
  wire ctl_rst_early;
  wire ctl_rst;
  wire bank_rst_n;

  oqm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  oqm_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .rst_early (ctl_rst_early),
    .rst       (ctl_rst)
  );

  // Each bank registers its reset once, which lines it up with the top logic
  assign bank_rst_n = ~rst_early;

  // Top scan chains are stitched after synthesis, on ports 24 to 31
  assign scan_out[31:24] = 8'd0;

  // ===========================================================================
  // Core-cluster ports
  // ===========================================================================

  wire [7:0]   cc_valid;
  wire [7:0]   cc_ready;
  wire [383:0] cc_data;
  wire [7:0]   rsp_valid;
  wire [15:0]  rsp_core;
  wire [7:0]   req_valid;
  wire [7:0]   req_done;
  wire [15:0]  req_op;
  wire [15:0]  req_core;
  wire [15:0]  req_type;
  wire [255:0] req_tag;
  wire [31:0]  port_core;

  assign cc_valid = {cc7_valid, cc6_valid, cc5_valid, cc4_valid, cc3_valid, cc2_valid, cc1_valid, cc0_valid};
  assign cc_data  = {cc7_data, cc6_data, cc5_data, cc4_data, cc3_data, cc2_data, cc1_data, cc0_data};

  assign cc0_ready     = cc_ready[0];
  assign cc1_ready     = cc_ready[1];
  assign cc2_ready     = cc_ready[2];
  assign cc3_ready     = cc_ready[3];
  assign cc4_ready     = cc_ready[4];
  assign cc5_ready     = cc_ready[5];
  assign cc6_ready     = cc_ready[6];
  assign cc7_ready     = cc_ready[7];

  assign cc0_rsp_valid = rsp_valid[0];
  assign cc1_rsp_valid = rsp_valid[1];
  assign cc2_rsp_valid = rsp_valid[2];
  assign cc3_rsp_valid = rsp_valid[3];
  assign cc4_rsp_valid = rsp_valid[4];
  assign cc5_rsp_valid = rsp_valid[5];
  assign cc6_rsp_valid = rsp_valid[6];
  assign cc7_rsp_valid = rsp_valid[7];

  assign cc0_rsp_core  = rsp_core[1:0];
  assign cc1_rsp_core  = rsp_core[3:2];
  assign cc2_rsp_core  = rsp_core[5:4];
  assign cc3_rsp_core  = rsp_core[7:6];
  assign cc4_rsp_core  = rsp_core[9:8];
  assign cc5_rsp_core  = rsp_core[11:10];
  assign cc6_rsp_core  = rsp_core[13:12];
  assign cc7_rsp_core  = rsp_core[15:14];

  oqm_cc_in u_cc_in (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .cc_valid  (cc_valid),
    .cc_ready  (cc_ready),
    .cc_data   (cc_data),
    .req_valid (req_valid),
    .req_done  (req_done),
    .req_op    (req_op),
    .req_core  (req_core),
    .req_type  (req_type),
    .req_tag   (req_tag),
    .port_core (port_core)
  );

  // ===========================================================================
  // Work-add path
  // ===========================================================================

  wire         open_valid;
  wire [31:0]  open_select;
  wire [4:0]   open_core;
  wire [1:0]   open_bank;
  wire [31:0]  open_tag;
  wire [1:0]   open_type;
  wire         open_blocked;
  wire         open_accept;
  wire         open_early;
  wire [31:0]  core_free;
  wire [31:0]  core_free_early;
  wire [3:0]   open_row;
  wire         idx_valid;
  wire [11:0]  idx;
  wire         idx_pop;
  wire [1:0]   wr_room;
  wire         issue_valid;
  wire [3:0]   issue_row;
  wire         issue_room;
  wire [11:0]  issue_idx;
  wire [77:0]  issue_desc;
  wire [3:0]   add_credit;
  wire [3:0]   add_valid;
  wire [127:0] add_tag;
  wire [31:0]  add_set;
  wire [7:0]   add_type;
  wire [19:0]  add_core;
  wire [47:0]  add_desc;
  wire         count_added;
  wire         count_wa_type;
  wire         ret_valid;
  wire [11:0]  ret_idx;

  oqm_wa_in u_wa_in (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .wa_valid         (wa_valid),
    .wa_ready         (wa_ready),
    .wa_data          (wa_data),
    .open_valid       (open_valid),
    .open_select      (open_select),
    .open_core        (open_core),
    .open_bank        (open_bank),
    .open_tag         (open_tag),
    .open_type        (open_type),
    .open_blocked     (open_blocked),
    .open_accept      (open_accept),
    .open_row         (open_row),
    .open_early       (open_early),
    .core_free        (core_free),
    .core_free_early  (core_free_early),
    .idx_valid        (idx_valid),
    .idx              (idx),
    .idx_pop          (idx_pop),
    .pair_room        (wr_room),
    .issue_valid      (issue_valid),
    .issue_row        (issue_row),
    .issue_idx        (issue_idx),
    .issue_desc       (issue_desc),
    .issue_room       (issue_room),
    .add_credit       (add_credit),
    .add_valid        (add_valid),
    .add_tag          (add_tag),
    .add_set          (add_set),
    .add_type         (add_type),
    .add_core         (add_core),
    .add_desc         (add_desc),
    .count_added      (count_added),
    .count_type_error (count_wa_type)
  );

  oqm_free_fifo u_free_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pop        (idx_pop),
    .idx_valid  (idx_valid),
    .idx        (idx),
    .push_valid (ret_valid),
    .push_idx   (ret_idx)
  );

  wire        rd_valid;
  wire [11:0] rd_idx;
  wire [1:0]  rd_block;
  wire [77:0] rd_data;

  oqm_desc_store u_desc_store (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_valid (issue_valid),
    .wr_idx   (issue_idx),
    .wr_data  (issue_desc),
    .wr_room  (wr_room),
    .rd_valid (rd_valid),
    .rd_idx   (rd_idx),
    .rd_block (rd_block),
    .rd_data  (rd_data)
  );

  // ===========================================================================
  // Add tracker, core table and crossbar
  // ===========================================================================

  wire [3:0]            commit_valid;
  wire [19:0]           commit_core;
  wire [39:0]           commit_slot;
  wire [3:0]            commit_move;
  wire [3:0]            event_valid;
  wire [19:0]           event_core;
  wire [39:0]           event_slot;
  wire [47:0]           event_desc;
  wire [3:0]            event_move;
  wire [ADD_ROWS-1:0]   row_done;
  wire [31:0]           outbox_busy;
  wire [ADD_ROWS-1:0]   row_mark_req;
  wire [2*ADD_ROWS-1:0] row_mark_bank;
  wire [10*ADD_ROWS-1:0] row_mark_slot;
  wire [12*ADD_ROWS-1:0] row_mark_desc;
  wire [5*ADD_ROWS-1:0] row_mark_core;
  wire [3:0]    head_valid;
  wire [19:0]   head_core;
  wire [31:0]   done_req;
  wire [63:0]   done_bank;
  wire [319:0]  done_slot;
  wire [383:0]  done_desc;
  wire [DONES-1:0] done_grant;
  wire [31:0]   outbox_req;
  wire [63:0]   outbox_bank;
  wire [63:0]   outbox_op;
  wire [319:0]  outbox_slot;
  wire [1023:0] outbox_tag;
  wire [63:0]   outbox_type;
  wire [31:0]   outbox_grant;
  wire [7:0]    fast_req;
  wire [15:0]   fast_bank;
  wire [79:0]   fast_slot;
  wire [95:0]   fast_desc;
  wire [39:0]   fast_core;
  wire [7:0]    fast_grant;
  wire [7:0]    count_opcode;
  wire [7:0]    count_idle;
  wire [7:0]    count_switch_error;
  wire [7:0]    count_type;
  wire [7:0]    count_switches;
  wire [7:0]    place_req;
  wire [15:0]   place_bank;

  oqm_add_tracker #(
    .ROWS (ADD_ROWS)
  ) u_add_tracker (
    .clk          (clk),
    .rst          (rst),
    .open_valid   (open_accept),
    .open_core    (open_core),
    .open_bank    (open_bank),
    .open_row     (open_row),
    .issue_valid  (issue_valid),
    .issue_row    (issue_row),
    .issue_idx    (issue_idx),
    .issue_room   (issue_room),
    .done_set     (row_done),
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
    .mark_req     (row_mark_req),
    .mark_bank    (row_mark_bank),
    .mark_slot    (row_mark_slot),
    .mark_desc    (row_mark_desc),
    .mark_core    (row_mark_core),
    .mark_grant   (done_grant[DONES-1:32])
  );

  oqm_core_table #(
    .ROWS (ADD_ROWS)
  ) u_core_table (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_core           (req_core),
    .req_type           (req_type),
    .req_tag            (req_tag),
    .open_valid         (open_valid),
    .open_select        (open_select),
    .open_bank          (open_bank),
    .open_tag           (open_tag),
    .open_type          (open_type),
    .open_blocked       (open_blocked),
    .open_row           (open_row),
    .open_early         (open_early),
    .port_core          (port_core),
    .open_accept        (open_accept),
    .core_free          (core_free),
    .core_free_early    (core_free_early),
    .event_valid        (event_valid),
    .event_core         (event_core),
    .event_slot         (event_slot),
    .event_desc         (event_desc),
    .event_move         (event_move),
    .head_valid         (head_valid),
    .head_core          (head_core),
    .row_done           (row_done),
    .outbox_busy        (outbox_busy),
    .done_req           (done_req),
    .done_bank          (done_bank),
    .done_slot          (done_slot),
    .done_desc          (done_desc),
    .done_grant         (done_grant[31:0]),
    .outbox_req         (outbox_req),
    .outbox_bank        (outbox_bank),
    .outbox_op          (outbox_op),
    .outbox_slot        (outbox_slot),
    .outbox_tag         (outbox_tag),
    .outbox_type        (outbox_type),
    .outbox_grant       (outbox_grant),
    .fast_req           (fast_req),
    .fast_bank          (fast_bank),
    .fast_slot          (fast_slot),
    .fast_desc          (fast_desc),
    .fast_core          (fast_core),
    .fast_grant         (fast_grant),
    .place_req          (place_req),
    .place_bank         (place_bank),
    .rsp_valid          (rsp_valid),
    .rsp_core           (rsp_core),
    .count_opcode       (count_opcode),
    .count_idle         (count_idle),
    .count_switch_error (count_switch_error),
    .count_type         (count_type),
    .count_switches     (count_switches)
  );

  wire [3:0]   mark_valid;
  wire [7:0]   mark_op;
  wire [39:0]  mark_slot;
  wire [47:0]  mark_desc;
  wire [19:0]  mark_core;
  wire [127:0] mark_tag;
  wire [31:0]  mark_set;
  wire [7:0]   mark_type;
  wire [7:0]   mark_bank;
  wire [3:0]   mark_xbank;

  // An outbox's DONE mark names its core by the outbox's place
  wire [159:0] outbox_core;

  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : outbox_number
      assign outbox_core[5*c +: 5] = c;
    end
  endgenerate

  oqm_xbar #(
    .DONES (DONES)
  ) u_xbar (
    .clk          (clk),
    .rst          (rst),
    .done_req     ({row_mark_req, done_req}),
    .done_bank    ({row_mark_bank, done_bank}),
    .done_slot    ({row_mark_slot, done_slot}),
    .done_desc    ({row_mark_desc, done_desc}),
    .done_core    ({row_mark_core, outbox_core}),
    .done_grant   (done_grant),
    .outbox_req   (outbox_req),
    .outbox_bank  (outbox_bank),
    .outbox_op    (outbox_op),
    .outbox_slot  (outbox_slot),
    .outbox_tag   (outbox_tag),
    .outbox_type  (outbox_type),
    .outbox_grant (outbox_grant),
    .req_done     (req_done),
    .fast_req     (fast_req),
    .fast_bank    (fast_bank),
    .fast_slot    (fast_slot),
    .fast_desc    (fast_desc),
    .fast_core    (fast_core),
    .fast_grant   (fast_grant),
    .mark_valid   (mark_valid),
    .mark_op      (mark_op),
    .mark_slot    (mark_slot),
    .mark_desc    (mark_desc),
    .mark_core    (mark_core),
    .mark_tag     (mark_tag),
    .mark_set     (mark_set),
    .mark_type    (mark_type),
    .mark_bank    (mark_bank),
    .mark_xbank   (mark_xbank)
  );

  // ===========================================================================
  // Move pool
  // ===========================================================================

  wire [3:0]   mo_gnt;
  wire [3:0]   mo_valid;
  wire [127:0] mo_tag;
  wire [31:0]  mo_set;
  wire [7:0]   mo_type;
  wire [7:0]   mo_bank;
  wire [19:0]  mo_core;
  wire [47:0]  mo_desc;
  wire [3:0]   mi_req;
  wire [3:0]   mi_gnt;
  wire [3:0]   mi_recall;
  wire [3:0]   mi_return;
  wire [3:0]   mi_valid;
  wire [127:0] mi_tag;
  wire [31:0]  mi_set;
  wire [7:0]   mi_type;
  wire [19:0]  mi_core;
  wire [47:0]  mi_desc;
  wire [3:0]   pool_count;

  oqm_move_pool u_move_pool (
    .clk        (clk),
    .rst        (rst),
    .place_req  (place_req),
    .place_bank (place_bank),
    .mo_gnt     (mo_gnt),
    .mo_valid   (mo_valid),
    .mo_tag     (mo_tag),
    .mo_set     (mo_set),
    .mo_type    (mo_type),
    .mo_bank    (mo_bank),
    .mo_core    (mo_core),
    .mo_desc    (mo_desc),
    .mi_req     (mi_req),
    .mi_gnt     (mi_gnt),
    .mi_recall  (mi_recall),
    .mi_return  (mi_return),
    .mi_valid   (mi_valid),
    .mi_tag     (mi_tag),
    .mi_set     (mi_set),
    .mi_type    (mi_type),
    .mi_core    (mi_core),
    .mi_desc    (mi_desc),
    .pool_count (pool_count)
  );

  // ===========================================================================
  // Egress
  // ===========================================================================

  wire [3:0]  rel_valid;
  wire [47:0] rel_desc;
  wire [39:0] rel_slot;
  wire [19:0] rel_core;
  wire [3:0]  rel_ordered;
  wire [3:0]  rel_credit;
  wire        count_released;

  oqm_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .rel_valid      (rel_valid),
    .rel_desc       (rel_desc),
    .rel_core       (rel_core),
    .rel_ordered    (rel_ordered),
    .rel_credit     (rel_credit),
    .rd_valid       (rd_valid),
    .rd_idx         (rd_idx),
    .rd_block       (rd_block),
    .rd_data        (rd_data),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .ret_valid      (ret_valid),
    .ret_idx        (ret_idx),
    .count_released (count_released)
  );

  // ===========================================================================
  // Control port
  // ===========================================================================

  wire [43:0] bank_free;
  wire [43:0] bank_overflow;

  oqm_ctl #(
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_ctl (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .ctl_clk            (ctl_clk),
    .ctl_rst            (ctl_rst),
    .ctl_rst_early      (ctl_rst_early),
    .ctl_req            (ctl_req),
    .ctl_we             (ctl_we),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_ack            (ctl_ack),
    .ctl_rdata          (ctl_rdata),
    .count_added        (count_added),
    .count_released     (count_released),
    .count_wa_type      (count_wa_type),
    .count_switches     (count_switches),
    .count_idle         (count_idle),
    .count_switch_error (count_switch_error),
    .count_type         (count_type),
    .count_opcode       (count_opcode),
    .bank_free          (bank_free),
    .bank_overflow      (bank_overflow),
    .pool_count         (pool_count)
  );

  // ===========================================================================
  // Order-list banks
  // ===========================================================================

  oqm_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:0]),
    .scan_out         (scan_out[5:0]),
    .add_valid        (add_valid[0]),
    .add_tag          (add_tag[31:0]),
    .add_set          (add_set[7:0]),
    .add_type         (add_type[1:0]),
    .add_core         (add_core[4:0]),
    .add_desc         (add_desc[11:0]),
    .add_credit       (add_credit[0]),
    .mark_valid       (mark_valid[0]),
    .mark_op          (mark_op[1:0]),
    .mark_slot        (mark_slot[9:0]),
    .mark_desc        (mark_desc[11:0]),
    .mark_core        (mark_core[4:0]),
    .mark_tag         (mark_tag[31:0]),
    .mark_set         (mark_set[7:0]),
    .mark_type        (mark_type[1:0]),
    .mark_bank        (mark_bank[1:0]),
    .mark_xbank       (mark_xbank[0]),
    .mo_gnt           (mo_gnt[0]),
    .mo_valid         (mo_valid[0]),
    .mo_tag           (mo_tag[31:0]),
    .mo_set           (mo_set[7:0]),
    .mo_type          (mo_type[1:0]),
    .mo_bank          (mo_bank[1:0]),
    .mo_core          (mo_core[4:0]),
    .mo_desc          (mo_desc[11:0]),
    .mi_req           (mi_req[0]),
    .mi_gnt           (mi_gnt[0]),
    .mi_recall        (mi_recall[0]),
    .mi_return        (mi_return[0]),
    .mi_valid         (mi_valid[0]),
    .mi_tag           (mi_tag[31:0]),
    .mi_set           (mi_set[7:0]),
    .mi_type          (mi_type[1:0]),
    .mi_core          (mi_core[4:0]),
    .mi_desc          (mi_desc[11:0]),
    .rel_valid        (rel_valid[0]),
    .rel_desc         (rel_desc[11:0]),
    .rel_slot         (rel_slot[9:0]),
    .rel_core         (rel_core[4:0]),
    .rel_ordered      (rel_ordered[0]),
    .rel_credit       (rel_credit[0]),
    .evt_commit_valid (commit_valid[0]),
    .evt_commit_core  (commit_core[4:0]),
    .evt_commit_slot  (commit_slot[9:0]),
    .evt_commit_move  (commit_move[0]),
    .evt_head_valid   (head_valid[0]),
    .evt_head_core    (head_core[4:0]),
    .stat_free        (bank_free[10:0]),
    .stat_ovf         (bank_overflow[10:0])
  );

  oqm_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:6]),
    .scan_out         (scan_out[11:6]),
    .add_valid        (add_valid[1]),
    .add_tag          (add_tag[63:32]),
    .add_set          (add_set[15:8]),
    .add_type         (add_type[3:2]),
    .add_core         (add_core[9:5]),
    .add_desc         (add_desc[23:12]),
    .add_credit       (add_credit[1]),
    .mark_valid       (mark_valid[1]),
    .mark_op          (mark_op[3:2]),
    .mark_slot        (mark_slot[19:10]),
    .mark_desc        (mark_desc[23:12]),
    .mark_core        (mark_core[9:5]),
    .mark_tag         (mark_tag[63:32]),
    .mark_set         (mark_set[15:8]),
    .mark_type        (mark_type[3:2]),
    .mark_bank        (mark_bank[3:2]),
    .mark_xbank       (mark_xbank[1]),
    .mo_gnt           (mo_gnt[1]),
    .mo_valid         (mo_valid[1]),
    .mo_tag           (mo_tag[63:32]),
    .mo_set           (mo_set[15:8]),
    .mo_type          (mo_type[3:2]),
    .mo_bank          (mo_bank[3:2]),
    .mo_core          (mo_core[9:5]),
    .mo_desc          (mo_desc[23:12]),
    .mi_req           (mi_req[1]),
    .mi_gnt           (mi_gnt[1]),
    .mi_recall        (mi_recall[1]),
    .mi_return        (mi_return[1]),
    .mi_valid         (mi_valid[1]),
    .mi_tag           (mi_tag[63:32]),
    .mi_set           (mi_set[15:8]),
    .mi_type          (mi_type[3:2]),
    .mi_core          (mi_core[9:5]),
    .mi_desc          (mi_desc[23:12]),
    .rel_valid        (rel_valid[1]),
    .rel_desc         (rel_desc[23:12]),
    .rel_slot         (rel_slot[19:10]),
    .rel_core         (rel_core[9:5]),
    .rel_ordered      (rel_ordered[1]),
    .rel_credit       (rel_credit[1]),
    .evt_commit_valid (commit_valid[1]),
    .evt_commit_core  (commit_core[9:5]),
    .evt_commit_slot  (commit_slot[19:10]),
    .evt_commit_move  (commit_move[1]),
    .evt_head_valid   (head_valid[1]),
    .evt_head_core    (head_core[9:5]),
    .stat_free        (bank_free[21:11]),
    .stat_ovf         (bank_overflow[21:11])
  );

  oqm_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:12]),
    .scan_out         (scan_out[17:12]),
    .add_valid        (add_valid[2]),
    .add_tag          (add_tag[95:64]),
    .add_set          (add_set[23:16]),
    .add_type         (add_type[5:4]),
    .add_core         (add_core[14:10]),
    .add_desc         (add_desc[35:24]),
    .add_credit       (add_credit[2]),
    .mark_valid       (mark_valid[2]),
    .mark_op          (mark_op[5:4]),
    .mark_slot        (mark_slot[29:20]),
    .mark_desc        (mark_desc[35:24]),
    .mark_core        (mark_core[14:10]),
    .mark_tag         (mark_tag[95:64]),
    .mark_set         (mark_set[23:16]),
    .mark_type        (mark_type[5:4]),
    .mark_bank        (mark_bank[5:4]),
    .mark_xbank       (mark_xbank[2]),
    .mo_gnt           (mo_gnt[2]),
    .mo_valid         (mo_valid[2]),
    .mo_tag           (mo_tag[95:64]),
    .mo_set           (mo_set[23:16]),
    .mo_type          (mo_type[5:4]),
    .mo_bank          (mo_bank[5:4]),
    .mo_core          (mo_core[14:10]),
    .mo_desc          (mo_desc[35:24]),
    .mi_req           (mi_req[2]),
    .mi_gnt           (mi_gnt[2]),
    .mi_recall        (mi_recall[2]),
    .mi_return        (mi_return[2]),
    .mi_valid         (mi_valid[2]),
    .mi_tag           (mi_tag[95:64]),
    .mi_set           (mi_set[23:16]),
    .mi_type          (mi_type[5:4]),
    .mi_core          (mi_core[14:10]),
    .mi_desc          (mi_desc[35:24]),
    .rel_valid        (rel_valid[2]),
    .rel_desc         (rel_desc[35:24]),
    .rel_slot         (rel_slot[29:20]),
    .rel_core         (rel_core[14:10]),
    .rel_ordered      (rel_ordered[2]),
    .rel_credit       (rel_credit[2]),
    .evt_commit_valid (commit_valid[2]),
    .evt_commit_core  (commit_core[14:10]),
    .evt_commit_slot  (commit_slot[29:20]),
    .evt_commit_move  (commit_move[2]),
    .evt_head_valid   (head_valid[2]),
    .evt_head_core    (head_core[14:10]),
    .stat_free        (bank_free[32:22]),
    .stat_ovf         (bank_overflow[32:22])
  );

  oqm_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:18]),
    .scan_out         (scan_out[23:18]),
    .add_valid        (add_valid[3]),
    .add_tag          (add_tag[127:96]),
    .add_set          (add_set[31:24]),
    .add_type         (add_type[7:6]),
    .add_core         (add_core[19:15]),
    .add_desc         (add_desc[47:36]),
    .add_credit       (add_credit[3]),
    .mark_valid       (mark_valid[3]),
    .mark_op          (mark_op[7:6]),
    .mark_slot        (mark_slot[39:30]),
    .mark_desc        (mark_desc[47:36]),
    .mark_core        (mark_core[19:15]),
    .mark_tag         (mark_tag[127:96]),
    .mark_set         (mark_set[31:24]),
    .mark_type        (mark_type[7:6]),
    .mark_bank        (mark_bank[7:6]),
    .mark_xbank       (mark_xbank[3]),
    .mo_gnt           (mo_gnt[3]),
    .mo_valid         (mo_valid[3]),
    .mo_tag           (mo_tag[127:96]),
    .mo_set           (mo_set[31:24]),
    .mo_type          (mo_type[7:6]),
    .mo_bank          (mo_bank[7:6]),
    .mo_core          (mo_core[19:15]),
    .mo_desc          (mo_desc[47:36]),
    .mi_req           (mi_req[3]),
    .mi_gnt           (mi_gnt[3]),
    .mi_recall        (mi_recall[3]),
    .mi_return        (mi_return[3]),
    .mi_valid         (mi_valid[3]),
    .mi_tag           (mi_tag[127:96]),
    .mi_set           (mi_set[31:24]),
    .mi_type          (mi_type[7:6]),
    .mi_core          (mi_core[19:15]),
    .mi_desc          (mi_desc[47:36]),
    .rel_valid        (rel_valid[3]),
    .rel_desc         (rel_desc[47:36]),
    .rel_slot         (rel_slot[39:30]),
    .rel_core         (rel_core[19:15]),
    .rel_ordered      (rel_ordered[3]),
    .rel_credit       (rel_credit[3]),
    .evt_commit_valid (commit_valid[3]),
    .evt_commit_core  (commit_core[19:15]),
    .evt_commit_slot  (commit_slot[39:30]),
    .evt_commit_move  (commit_move[3]),
    .evt_head_valid   (head_valid[3]),
    .evt_head_core    (head_core[19:15]),
    .stat_free        (bank_free[43:33]),
    .stat_ovf         (bank_overflow[43:33])
  );

endmodule
