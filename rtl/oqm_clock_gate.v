// =============================================================================
// oqm_clock_gate.v  clock gate cell wrapper
// =============================================================================

module oqm_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  input  wire rst,
  output wire gclk
);

  wire enable;

  // The gate stays open in reset, so the flops behind it take the synchronous reset
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
