// =============================================================================
// clock_gate_reset_check.sv  every clock gate open while its domain resets
// =============================================================================

module clock_gate_reset_check (
  input wire clk,
  input wire rst,
  input wire enable
);

  bit reported = 1'b0;

  // The cell's enable is what its latch passes at the rising edge
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_x_tb.gate_checks++;
    end
    if (rst === 1'b1 && enable !== 1'b1) begin
      reset_x_tb.gate_errors++;
      if (!reported) begin
        reported = 1'b1;
        $display("RESET X at %0t ps: clock gate %m is not open in reset (enable %b)", $time, enable);
      end
    end
  end

endmodule

bind oqm_clock_gate clock_gate_reset_check u_reset_check (
  .clk    (clk),
  .rst    (rst),
  .enable (u_cell.ENA)
);
