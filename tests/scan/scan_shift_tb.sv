// =============================================================================
// scan_shift_tb.sv  shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam real PERIOD_NS = 10.0;
  localparam integer PATTERN = 64;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.vh"

  always #(PERIOD_NS / 2) clock = ~clock;

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------
  // Every flop starts unknown, so scan_out[k] must stay x until exactly
  // LENGTH[k] edges have passed, and then show the pattern, inverted if the
  // chain inverts. After the first bit, inputs change and outputs are sampled
  // on the falling edge.

  integer seed;
  integer longest;
  integer errors = 0;
  integer checked[CHAINS];
  bit     pattern[CHAINS][];

  task automatic report(input integer k, input integer shifts, input string text);
    errors++;
    if (errors <= 20) begin
      $display("SCAN MISMATCH chain %0d after %0d shifts: %s", k, shifts, text);
    end
  endtask

  initial begin
    logic expected;

    // Patterns
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[LENGTH[k] + PATTERN];
      for (int t = 0; t < LENGTH[k] + PATTERN; t++) begin
        pattern[k][t] = $urandom_range(1, 0);
      end
      longest = (LENGTH[k] > longest) ? LENGTH[k] : longest;
      checked[k] = 0;
    end

    // Shifts
    #1;
    for (int shifts = 0; shifts <= longest + PATTERN; shifts++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (shifts < LENGTH[k]) begin
          if (!$isunknown(scan_out[k])) begin
            report(k, shifts, $sformatf("known value %b ahead of the chain's length %0d", scan_out[k], LENGTH[k]));
          end
        end else if (shifts < LENGTH[k] + PATTERN) begin
          expected = pattern[k][shifts - LENGTH[k]] ^ INVERTED[k];
          if (scan_out[k] !== expected) begin
            report(k, shifts, $sformatf("expected %b, got %b", expected, scan_out[k]));
          end
          checked[k]++;
        end
        scan_in[k] = (shifts < LENGTH[k] + PATTERN) ? pattern[k][shifts] : 1'b0;
      end
      @(negedge clock);
    end

    // Verdict
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] != PATTERN) begin
        report(k, 0, $sformatf("%0d bits checked of %0d", checked[k], PATTERN));
      end
      $display("chain %0d: %0d flops, %s, %0d bits checked", k, LENGTH[k], INVERTED[k] ? "inverting" : "not inverting", checked[k]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, longest + PATTERN);
    end else begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
