// =============================================================================
// oqm_sync.v  two-flop synchronizer
// =============================================================================

module oqm_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_first;
  reg [WIDTH-1:0] sync_second;

  always @(posedge clk) begin
    sync_first  <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
