// =============================================================================
// oqm_ctl.v  control port, crossing, registers and counters
// =============================================================================

module oqm_ctl #(
  parameter ENTRIES_PER_BANK = 800
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_early,
  input  wire        scan_en,

  input  wire        ctl_clk,
  input  wire        ctl_rst,
  input  wire        ctl_rst_early,
  input  wire        ctl_req,
  input  wire        ctl_we,
  input  wire [11:0] ctl_addr,
  input  wire [31:0] ctl_wdata,
  output reg         ctl_ack,
  output reg  [31:0] ctl_rdata,

  input  wire        count_added,
  input  wire        count_released,
  input  wire        count_wa_type,
  input  wire [7:0]  count_switches,
  input  wire [7:0]  count_idle,
  input  wire [7:0]  count_switch_error,
  input  wire [7:0]  count_type,
  input  wire [7:0]  count_opcode,

  input  wire [43:0] bank_free,
  input  wire [43:0] bank_overflow,
  input  wire [3:0]  pool_count
);

  localparam [31:0] ID_VALUE      = 32'h4F514D01;
  localparam [10:0] ENTRIES_FIELD = ENTRIES_PER_BANK;
  localparam [31:0] CONFIG_VALUE  = {8'd0, 8'd8, 4'd4, 1'b0, ENTRIES_FIELD};

  // ===========================================================================
  // Control clock side
  // ===========================================================================

  reg         request_seen;
  reg         request_out;
  reg         hold_we;
  reg  [9:0]  hold_word;
  reg  [31:0] hold_wdata;
  wire        ack_synced;
  wire        ack_clk_side;
  wire [31:0] rdata_clk_side;
  wire        start;

  // A new access starts only after the previous acknowledge has gone in both
  // domains, so the four-phase handshake holds across either reset.
  assign start = request_seen & ~request_out & ~ctl_ack & ~ack_synced;

  oqm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ctl_clk),
    .d   (ack_clk_side),
    .q   (ack_synced)
  );

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request_seen <= 1'b0;
      request_out  <= 1'b0;
    end else begin
      request_seen <= ctl_req;
      if (start) begin
        request_out <= 1'b1;
      end else if (ctl_ack && !request_seen) begin
        request_out <= 1'b0;
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (start) begin
      hold_we    <= ctl_we;
      hold_word  <= ctl_addr[11:2];
      hold_wdata <= ctl_wdata;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_early) begin
      ctl_ack <= 1'b0;
    end else if (request_out && ack_synced) begin
      ctl_ack <= 1'b1;
    end else if (!request_out && !ack_synced) begin
      ctl_ack <= 1'b0;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_rdata <= 32'd0;
    end else if (request_out && ack_synced && !ctl_ack) begin
      ctl_rdata <= rdata_clk_side;
    end
  end

  // ===========================================================================
  // Core clock side
  // ===========================================================================

  wire request_synced;
  reg  ack_clk;
  reg  [31:0] rdata_hold;
  wire perform;

  oqm_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_out),
    .q   (request_synced)
  );

  // The acknowledge and its data are cleared by the request falling and not by
  // the core reset, so an access acknowledged before a reset completes with
  // the data read before it. No access is performed while the domain is in
  // reset or entering it.
  assign perform = request_synced & ~ack_clk & ~rst_early & ~rst;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Core requests reach this point two cycles later than work-adds and
  // egress transfers, so those wait two cycles more. Every counter then
  // takes an event four edges after the edge it happened at, and a read or a
  // clear performed at edge P sees exactly the events before edge P - 4.
  wire       clear;
  reg  [1:0] delay_added;
  reg  [1:0] delay_released;
  reg  [1:0] delay_wa_type;
  reg        step_added;
  reg        step_released;
  reg  [3:0] step_switches;
  reg  [3:0] step_idle;
  reg  [3:0] step_switch_error;
  reg  [3:0] step_type;
  reg  [3:0] step_opcode;

  assign clear = perform & hold_we & (hold_word == 10'd3) & hold_wdata[0];

  function [3:0] ones;
    input [7:0] bits;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        ones = ones + {3'd0, bits[k]};
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      delay_added       <= 2'd0;
      delay_released    <= 2'd0;
      delay_wa_type     <= 2'd0;
      step_added        <= 1'b0;
      step_released     <= 1'b0;
      step_switches     <= 4'd0;
      step_idle         <= 4'd0;
      step_switch_error <= 4'd0;
      step_type         <= 4'd0;
      step_opcode       <= 4'd0;
    end else begin
      delay_added       <= {delay_added[0], count_added};
      delay_released    <= {delay_released[0], count_released};
      delay_wa_type     <= {delay_wa_type[0], count_wa_type};
      step_added        <= delay_added[1];
      step_released     <= delay_released[1];
      step_switches     <= ones(count_switches);
      step_idle         <= ones(count_idle);
      step_switch_error <= ones(count_switch_error);
      step_type         <= ones(count_type) + {3'd0, delay_wa_type[1]};
      step_opcode       <= ones(count_opcode);
    end
  end

  // Counters in register order: ADDED, RELEASED, SWITCHES, ERR_IDLE,
  // ERR_SWITCH, ERR_TYPE, ERR_OPCODE
  wire [27:0]  steps;
  wire [223:0] counts;
  wire [31:0]  added;
  wire [31:0]  released;
  wire [31:0]  switches;
  wire [31:0]  in_flight;
  wire [31:0]  error_idle;
  wire [31:0]  error_switch;
  wire [31:0]  error_type;
  wire [31:0]  error_opcode;

  assign steps = {step_opcode, step_type, step_switch_error, step_idle, step_switches, 3'd0, step_released, 3'd0, step_added};

  genvar n;
  generate
    for (n = 0; n < 7; n = n + 1) begin : counter
      reg  [31:0] value;
      wire        counter_clk;

      oqm_clock_gate u_gate (
        .clk     (clk),
        .en      (clear | (steps[4*n +: 4] != 4'd0)),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (counter_clk)
      );

      // A clear and an event of the same cycle leave the event counted
      always @(posedge counter_clk) begin
        if (rst) begin
          value <= 32'd0;
        end else if (clear) begin
          value <= {28'd0, steps[4*n +: 4]};
        end else begin
          value <= value + {28'd0, steps[4*n +: 4]};
        end
      end

      assign counts[32*n +: 32] = value;
    end
  endgenerate

  assign added        = counts[31:0];
  assign released     = counts[63:32];
  assign switches     = counts[95:64];
  assign error_idle   = counts[127:96];
  assign error_switch = counts[159:128];
  assign error_type   = counts[191:160];
  assign error_opcode = counts[223:192];

  // Entries in flight, never cleared by CONTROL
  reg  [31:0] in_flight_count;
  wire        in_flight_clk;

  oqm_clock_gate u_in_flight_gate (
    .clk     (clk),
    .en      (step_added ^ step_released),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (in_flight_clk)
  );

  always @(posedge in_flight_clk) begin
    if (rst) begin
      in_flight_count <= 32'd0;
    end else if (step_added) begin
      in_flight_count <= in_flight_count + 32'd1;
    end else begin
      in_flight_count <= in_flight_count - 32'd1;
    end
  end

  assign in_flight = in_flight_count;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  reg [31:0] scratch;
  reg [43:0] free_seen;
  reg [43:0] overflow_seen;
  reg [3:0]  pool_seen;

  always @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (perform && hold_we && hold_word == 10'd2) begin
      scratch <= hold_wdata;
    end
  end

  always @(posedge clk) begin
    free_seen     <= bank_free;
    overflow_seen <= bank_overflow;
    pool_seen     <= pool_count;
  end

  reg [31:0] read_value;

  always @* begin
    case (hold_word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = CONFIG_VALUE;
      10'd2:   read_value = scratch;
      10'd4:   read_value = added;
      10'd5:   read_value = released;
      10'd6:   read_value = switches;
      10'd7:   read_value = in_flight;
      10'd8:   read_value = error_idle;
      10'd9:   read_value = error_switch;
      10'd10:  read_value = error_type;
      10'd11:  read_value = error_opcode;
      10'd12:  read_value = {21'd0, free_seen[10:0]};
      10'd13:  read_value = {21'd0, free_seen[21:11]};
      10'd14:  read_value = {21'd0, free_seen[32:22]};
      10'd15:  read_value = {21'd0, free_seen[43:33]};
      10'd16:  read_value = {21'd0, overflow_seen[10:0]};
      10'd17:  read_value = {21'd0, overflow_seen[21:11]};
      10'd18:  read_value = {21'd0, overflow_seen[32:22]};
      10'd19:  read_value = {21'd0, overflow_seen[43:33]};
      10'd20:  read_value = {28'd0, pool_seen};
      default: read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Acknowledge toward the control clock
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!request_synced) begin
      ack_clk <= 1'b0;
    end else if (perform) begin
      ack_clk <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!request_synced) begin
      rdata_hold <= 32'd0;
    end else if (perform) begin
      rdata_hold <= hold_we ? 32'd0 : read_value;
    end
  end

  assign ack_clk_side   = ack_clk;
  assign rdata_clk_side = rdata_hold;

endmodule
