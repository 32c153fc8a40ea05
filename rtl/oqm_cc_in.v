// =============================================================================
// oqm_cc_in.v  core-cluster port and middle band registers
// =============================================================================

module oqm_cc_in (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,

  input  wire [7:0]   cc_valid,
  output reg  [7:0]   cc_ready,
  input  wire [383:0] cc_data,

  output reg  [7:0]   req_valid,
  output reg  [7:0]   req_done,
  output reg  [15:0]  req_op,
  output reg  [15:0]  req_core,
  output reg  [15:0]  req_type,
  output reg  [255:0] req_tag,
  output wire [31:0]  port_core
);

  // ---------------------------------------------------------------------------
  // Ready, low only in reset
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_early) begin
      cc_ready <= 8'd0;
    end else begin
      cc_ready <= 8'hff;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers at the south edge, then the middle band
  // ---------------------------------------------------------------------------

  reg [7:0] port_valid;

  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 8'd0;
      req_valid  <= 8'd0;
    end else begin
      port_valid <= cc_valid & cc_ready;
      req_valid  <= port_valid;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : port
      reg [37:0] port_word;

      always @(posedge clk) begin
        if (cc_valid[n]) begin
          port_word <= cc_data[48*n +: 38];
        end
      end

      // Cores of this port with a transfer at the last edge, whatever its
      // opcode, for the early opening of a work-add (section 2.3)
      assign port_core[4*n]     = port_valid[n] & (port_word[3:2] == 2'd0);
      assign port_core[4*n + 1] = port_valid[n] & (port_word[3:2] == 2'd1);
      assign port_core[4*n + 2] = port_valid[n] & (port_word[3:2] == 2'd2);
      assign port_core[4*n + 3] = port_valid[n] & (port_word[3:2] == 2'd3);

      // DONE flag for the crossbar, a copy apart from req_valid so that it
      // adds no load to the core table's request decode
      always @(posedge clk) begin
        if (rst) begin
          req_done[n] <= 1'b0;
        end else begin
          req_done[n] <= port_valid[n] & (port_word[1:0] == 2'd1);
        end
      end

      always @(posedge clk) begin
        if (port_valid[n]) begin
          req_op[2*n +: 2]    <= port_word[1:0];
          req_core[2*n +: 2]  <= port_word[3:2];
          req_type[2*n +: 2]  <= port_word[5:4];
          req_tag[32*n +: 32] <= port_word[37:6];
        end
      end
    end
  endgenerate

endmodule
