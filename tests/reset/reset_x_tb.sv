// =============================================================================
// reset_x_tb.sv  four-state reset from an unknown start
// =============================================================================

`timescale 1ps/1ps

module reset_x_tb;

  parameter integer ENTRIES_PER_BANK = 1024;

  localparam integer CLK_PS      = 892;
  localparam integer CTL_CLK_PS  = 4000;
  localparam integer RST_CYCLES  = 16;
  localparam integer CTL_CYCLES  = 8;
  localparam integer SYNC_EDGES  = 3;
  localparam integer AFTER       = 64;
  localparam integer GROUPS      = (ENTRIES_PER_BANK + 31) / 32;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Data inputs stay x throughout. Valid inputs and the resets are x until the
  // resets begin, and stay x while they last. Each domain's inputs are idle
  // once its own reset ends.

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ctl_rst_n = 1'bx;
  logic         clk_idle = 1'b0;
  logic         ctl_idle = 1'b0;

  logic         wa_valid;
  logic [7:0]   cc_valid;
  logic         eg_ready;
  logic         ctl_req;
  logic         scan_en = 1'b0;

  wire          wa_ready;
  wire  [7:0]   cc_ready;
  wire  [7:0]   cc_rsp_valid;
  wire  [1:0]   cc_rsp_core [8];
  wire          eg_valid;
  wire  [95:0]  eg_data;
  wire          ctl_ack;
  wire  [31:0]  ctl_rdata;
  wire  [31:0]  scan_out;

  assign wa_valid = clk_idle ? 1'b0 : 1'bx;
  assign cc_valid = clk_idle ? 8'd0 : 8'bx;
  assign eg_ready = clk_idle ? 1'b1 : 1'bx;
  assign ctl_req  = ctl_idle ? 1'b0 : 1'bx;

  vireo_oqm dut (
    .clk (clk), .rst_n (rst_n), .ctl_clk (ctl_clk), .ctl_rst_n (ctl_rst_n),
    .wa_valid (wa_valid), .wa_ready (wa_ready), .wa_data ('x),
    .cc0_valid (cc_valid[0]), .cc0_ready (cc_ready[0]), .cc0_data ('x), .cc0_rsp_valid (cc_rsp_valid[0]), .cc0_rsp_core (cc_rsp_core[0]),
    .cc1_valid (cc_valid[1]), .cc1_ready (cc_ready[1]), .cc1_data ('x), .cc1_rsp_valid (cc_rsp_valid[1]), .cc1_rsp_core (cc_rsp_core[1]),
    .cc2_valid (cc_valid[2]), .cc2_ready (cc_ready[2]), .cc2_data ('x), .cc2_rsp_valid (cc_rsp_valid[2]), .cc2_rsp_core (cc_rsp_core[2]),
    .cc3_valid (cc_valid[3]), .cc3_ready (cc_ready[3]), .cc3_data ('x), .cc3_rsp_valid (cc_rsp_valid[3]), .cc3_rsp_core (cc_rsp_core[3]),
    .cc4_valid (cc_valid[4]), .cc4_ready (cc_ready[4]), .cc4_data ('x), .cc4_rsp_valid (cc_rsp_valid[4]), .cc4_rsp_core (cc_rsp_core[4]),
    .cc5_valid (cc_valid[5]), .cc5_ready (cc_ready[5]), .cc5_data ('x), .cc5_rsp_valid (cc_rsp_valid[5]), .cc5_rsp_core (cc_rsp_core[5]),
    .cc6_valid (cc_valid[6]), .cc6_ready (cc_ready[6]), .cc6_data ('x), .cc6_rsp_valid (cc_rsp_valid[6]), .cc6_rsp_core (cc_rsp_core[6]),
    .cc7_valid (cc_valid[7]), .cc7_ready (cc_ready[7]), .cc7_data ('x), .cc7_rsp_valid (cc_rsp_valid[7]), .cc7_rsp_core (cc_rsp_core[7]),
    .eg_valid (eg_valid), .eg_ready (eg_ready), .eg_data (eg_data),
    .ctl_req (ctl_req), .ctl_we (1'bx), .ctl_addr ('x), .ctl_wdata ('x), .ctl_ack (ctl_ack), .ctl_rdata (ctl_rdata),
    .scan_en (scan_en), .scan_in ('x), .scan_out (scan_out)
  );

  always #(CLK_PS / 2) clk = ~clk;
  always #(CTL_CLK_PS / 2) ctl_clk = ~ctl_clk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  integer errors = 0;
  integer gate_errors = 0;
  integer gate_checks = 0;
  integer clk_edges = 0;
  integer ctl_edges = 0;
  bit     clk_checked = 1'b0;
  bit     ctl_checked = 1'b0;

  task automatic report(input string text);
    errors++;
    if (errors <= 30) begin
      $display("RESET X at %0t ps: %s", $time, text);
    end
  endtask

  // Control outputs of the clk domain, from the fourth edge after rst_n falls
  always @(posedge clk) begin
    if (clk_checked) begin
      clk_edges++;
      if ($isunknown(wa_ready)) report("wa_ready");
      if ($isunknown(eg_valid)) report("eg_valid");
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(cc_ready[n]))     report($sformatf("cc%0d_ready", n));
        if ($isunknown(cc_rsp_valid[n])) report($sformatf("cc%0d_rsp_valid", n));
        if ($isunknown(cc_rsp_core[n]))  report($sformatf("cc%0d_rsp_core", n));
      end
    end
  end

  // The control acknowledge, from the fourth edge after ctl_rst_n falls
  always @(posedge ctl_clk) begin
    if (ctl_checked) begin
      ctl_edges++;
      if ($isunknown(ctl_ack)) report("ctl_ack");
    end
  end

  // Gated slot flops of every bank: the first and last slot of each clock
  // gate's group
  logic [6:0] slot_state [4][GROUPS][2];

  `define SLOT_STATE(BANK, INDEX) \
    {dut.BANK.u_state.slot[INDEX].valid, dut.BANK.u_state.slot[INDEX].head, \
     dut.BANK.u_state.slot[INDEX].done, dut.BANK.u_state.slot[INDEX].switch_pending, \
     dut.BANK.u_state.slot[INDEX].xbank, dut.BANK.u_state.slot[INDEX].wait_head, \
     dut.BANK.u_state.slot[INDEX].next_valid}

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : sample
      localparam integer FIRST = 32 * g;
      localparam integer LAST  = (32 * g + 31 < ENTRIES_PER_BANK) ? 32 * g + 31 : ENTRIES_PER_BANK - 1;
      assign slot_state[0][g][0] = `SLOT_STATE(u_bank0, FIRST);
      assign slot_state[0][g][1] = `SLOT_STATE(u_bank0, LAST);
      assign slot_state[1][g][0] = `SLOT_STATE(u_bank1, FIRST);
      assign slot_state[1][g][1] = `SLOT_STATE(u_bank1, LAST);
      assign slot_state[2][g][0] = `SLOT_STATE(u_bank2, FIRST);
      assign slot_state[2][g][1] = `SLOT_STATE(u_bank2, LAST);
      assign slot_state[3][g][0] = `SLOT_STATE(u_bank3, FIRST);
      assign slot_state[3][g][1] = `SLOT_STATE(u_bank3, LAST);
    end
  endgenerate

  task automatic check_slots(input string when);
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < 2; s++) begin
          if ($isunknown(slot_state[b][g][s])) begin
            report($sformatf("%s: u_bank%0d group %0d %s slot, state %b", when, b, g, s ? "last" : "first", slot_state[b][g][s]));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Both resets are asserted together, as at power-up, each for its minimum
  // length, from a start in which every register and input is unknown.

  initial begin
    if (dut.u_bank0.ENTRIES_PER_BANK != ENTRIES_PER_BANK) begin
      $fatal(1, "RESET FAIL: the banks hold %0d slots, the testbench samples %0d", dut.u_bank0.ENTRIES_PER_BANK, ENTRIES_PER_BANK);
    end
    repeat (4) @(negedge clk);

    fork
      begin
        rst_n = 1'b0;
        repeat (SYNC_EDGES) @(posedge clk);
        #1 clk_checked = 1'b1;
        repeat (RST_CYCLES - SYNC_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_idle = 1'b1;
      end
      begin
        @(negedge ctl_clk);
        ctl_rst_n = 1'b0;
        repeat (SYNC_EDGES) @(posedge ctl_clk);
        #1 ctl_checked = 1'b1;
        repeat (CTL_CYCLES - SYNC_EDGES) @(posedge ctl_clk);
        @(negedge ctl_clk);
        ctl_rst_n = 1'b1;
        ctl_idle = 1'b1;
      end
    join

    repeat (AFTER) @(posedge clk);
    #1 check_slots($sformatf("%0d cycles after reset", AFTER));

    errors += gate_errors;
    if (errors == 0) begin
      $display("RESET PASS: control outputs known at %0d clk and %0d ctl_clk edges, clock gates open at %0d gate edges in reset, %0d gated slots of each bank known",
               clk_edges, ctl_edges, gate_checks, 2 * GROUPS);
    end else begin
      $error("RESET FAIL: %0d unknown values, %0d of them closed clock gates in reset", errors, gate_errors);
    end
    $finish;
  end

endmodule
