// =============================================================================
// oqm_bank_req.v  DONE, SWITCH and RETYPE marks of one bank
// =============================================================================

module oqm_bank_req (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,

  input  wire        mark_valid,
  input  wire [1:0]  mark_op,
  input  wire [4:0]  mark_core,
  input  wire [31:0] mark_tag,
  input  wire [7:0]  mark_set,
  input  wire [1:0]  mark_type,
  input  wire [1:0]  mark_bank,
  input  wire        mark_xbank,

  output wire        state_done,
  output wire        state_switch,
  output wire        state_retype,
  output wire        state_xbank,

  input  wire [4:0]  switch_core,
  output wire [31:0] switch_tag,
  output wire [7:0]  switch_set,
  output wire [1:0]  switch_type,
  output wire [1:0]  switch_bank
);

  localparam OP_DONE   = 2'd1;
  localparam OP_SWITCH = 2'd2;
  localparam OP_RETYPE = 2'd3;
  localparam ATOMIC    = 2'd1;
  localparam TARGET    = 44;

  // ---------------------------------------------------------------------------
  // Marks into the slot flops
  // ---------------------------------------------------------------------------

  // A retype only ever turns an ORDERED entry ATOMIC, which owes its core a head event
  assign state_done   = mark_valid & (mark_op == OP_DONE);
  assign state_switch = mark_valid & (mark_op == OP_SWITCH);
  assign state_retype = mark_valid & (mark_op == OP_RETYPE) & (mark_type == ATOMIC);
  assign state_xbank  = mark_xbank;

  // ---------------------------------------------------------------------------
  // Switch targets, one per core
  // ---------------------------------------------------------------------------

  wire [TARGET*32-1:0] target;
  wire [31:0]          core_write;

  assign core_write = {32{state_switch}} & (32'd1 << mark_core);

  // Each core's entry sits behind its own clock gate, opened by that core's SWITCH
  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : core
      wire              core_clock;
      reg  [TARGET-1:0] entry;

      oqm_clock_gate u_gate (
        .clk     (clk),
        .en      (core_write[c]),
        .test_en (test_en),
        .rst     (rst),
        .gclk    (core_clock)
      );

      always @(posedge core_clock) begin
        entry <= {mark_bank, mark_type, mark_set, mark_tag};
      end

      assign target[TARGET*c +: TARGET] = entry;
    end
  endgenerate

  assign {switch_bank, switch_type, switch_set, switch_tag} = target[TARGET*switch_core +: TARGET];

endmodule
