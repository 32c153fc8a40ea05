// =============================================================================
// oqm_reset_sync.v  reset synchronizer with an early tap
// =============================================================================

module oqm_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_early,
  output wire rst
);

  reg stage_first;
  reg stage_second;
  reg stage_third;

  always @(posedge clk) begin
    stage_first  <= rst_n;
    stage_second <= stage_first;
    stage_third  <= stage_second;
  end

  // Ready and acknowledge flops take the second stage, one cycle ahead of the logic
  assign rst_early = ~stage_second;
  assign rst       = ~stage_third;

endmodule
