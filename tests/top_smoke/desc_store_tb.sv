// =============================================================================
// desc_store_tb.sv  descriptor store under read and write pressure
// =============================================================================

`timescale 1ns/1ps

module desc_store_tb;

  localparam real PERIOD = 0.8928;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  reg         wr_valid = 1'b0;
  reg  [11:0] wr_idx   = 12'd0;
  reg  [77:0] wr_data  = 78'd0;
  wire [1:0]  wr_room;
  reg         rd_valid = 1'b0;
  reg  [11:0] rd_idx   = 12'd0;
  wire [1:0]  rd_block;
  wire [77:0] rd_data;

  oqm_desc_store dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_idx   (wr_idx),
    .wr_data  (wr_data),
    .wr_room  (wr_room),
    .rd_valid (rd_valid),
    .rd_idx   (rd_idx),
    .rd_block (rd_block),
    .rd_data  (rd_data)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("STORE FAIL %0t: %s", $time, text);
  endtask

  function automatic [77:0] pattern(input [11:0] index, input int round);
    return {index, 34'(round), 32'hC0DE_0000 | 32'(index)};
  endfunction

  // Every write made, and the data a read of its index must return
  bit [77:0] written [bit [11:0]];

  // A read issued in one cycle is checked against the store in the next
  bit        check_valid = 1'b0;
  bit [11:0] check_idx;

  // Cycles from a write's request to its macro write. The top relies on at
  // most eight, since its reads never meet a write still waiting.
  localparam int WRITE_LIMIT = 8;

  int now = 0;
  int write_worst = 0;
  int requested_at [bit [11:0]];

  always @(posedge clk) begin
    now++;
  end

  // Sampled just after the falling edge, once the driver has set the inputs
  always @(negedge clk) begin
    #0.1;
    if (!rst) begin
      if (wr_valid) begin
        requested_at[wr_idx] = now;
      end
      for (int p = 0; p < 2; p++) begin
        bit        we;
        bit [10:0] addr;
        we   = (p == 0) ? (dut.pair[0].sram_ce & dut.pair[0].sram_we) : (dut.pair[1].sram_ce & dut.pair[1].sram_we);
        addr = (p == 0) ? dut.pair[0].sram_addr : dut.pair[1].sram_addr;
        if (we) begin
          bit [11:0] index;
          index = {addr, 1'(p)};
          if (!requested_at.exists(index)) begin
            fail($sformatf("macro write of index %0d that was never requested", index));
          end else begin
            int waited;
            waited = now - requested_at[index];
            if (waited > write_worst) write_worst = waited;
            if (waited > WRITE_LIMIT) fail($sformatf("write of index %0d took %0d cycles to its macros", index, waited));
            requested_at.delete(index);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (check_valid) begin
      if (!written.exists(check_idx)) begin
        fail($sformatf("read of index %0d that was never written", check_idx));
      end else if (rd_data !== written[check_idx]) begin
        fail($sformatf("index %0d read %h, expected %h", check_idx, rd_data, written[check_idx]));
      end
    end
  end

  // One cycle of the two ports, driven at the falling edge like the units
  // around the store: a read is issued only to a pair that is not blocked,
  // and a write only to a pair with room.
  task automatic cycle(input bit want_read, input bit [11:0] read_idx, input bit want_write, input bit [11:0] write_idx,
                       input int round, output bit did_read, output bit did_write);
    @(negedge clk);
    did_read  = want_read & ~rd_block[read_idx[0]];
    did_write = want_write & wr_room[write_idx[0]];
    rd_valid  = did_read;
    rd_idx    = read_idx;
    wr_valid  = did_write;
    wr_idx    = write_idx;
    wr_data   = pattern(write_idx, round);
    if (did_write) begin
      written[write_idx] = wr_data;
    end
    @(posedge clk);
    #0.01;
    check_valid = did_read;
    check_idx   = read_idx;
  endtask

  task automatic idle_cycle();
    bit r;
    bit w;
    cycle(1'b0, 12'd0, 1'b0, 12'd0, 0, r, w);
  endtask

  initial begin
    int  blocked_run;
    int  blocked_worst;
    int  blocked_total;
    int  writes_done;
    bit  r;
    bit  w;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Seed pair 0 with indices that the reads below will use
    for (int k = 0; k < 16; k++) begin
      cycle(1'b0, 12'd0, 1'b1, 12'(2 * k), 1, r, w);
      if (!w) fail("write refused to an idle pair");
    end
    repeat (4) idle_cycle();

    // Reads of pair 0 in every cycle, with writes to pair 0 offered in every
    // cycle. Reads must keep the pair at least three cycles in four, and the
    // writes must still get through.
    blocked_run   = 0;
    blocked_worst = 0;
    blocked_total = 0;
    writes_done   = 0;
    for (int k = 0; k < 400; k++) begin
      bit [11:0] target;
      target = 12'(2 * (100 + writes_done));
      cycle(1'b1, 12'(2 * (k % 16)), 1'b1, target, 2, r, w);
      if (w) writes_done++;
      if (!r) begin
        blocked_run++;
        blocked_total++;
        if (blocked_run > blocked_worst) blocked_worst = blocked_run;
      end else begin
        blocked_run = 0;
      end
    end
    $display("STORE reads held off %0d of 400 cycles, longest run %0d, writes taken %0d", blocked_total, blocked_worst, writes_done);
    if (blocked_worst > 1) fail($sformatf("reads held off %0d cycles in a row", blocked_worst));
    if (blocked_total > 100) fail($sformatf("reads held off %0d of 400 cycles", blocked_total));
    if (writes_done < 80) fail($sformatf("only %0d writes taken while reads ran", writes_done));

    // Each write has reached the macros: read every index back
    repeat (8) idle_cycle();
    if (requested_at.size() != 0) fail($sformatf("%0d writes never reached the macros", requested_at.size()));
    foreach (written[index]) begin
      cycle(1'b1, index, 1'b0, 12'd0, 0, r, w);
      if (!r) fail("read blocked with no write waiting");
    end
    idle_cycle();

    $display("STORE longest write wait %0d cycles (limit %0d)", write_worst, WRITE_LIMIT);
    if (write_worst < 5) fail($sformatf("longest write wait only %0d cycles: the writes were never held back", write_worst));

    repeat (4) idle_cycle();
    if (errors == 0) begin
      $display("STORE PASS");
    end else begin
      $display("STORE FAIL %0d errors", errors);
      $error("STORE FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("STORE FAIL watchdog");
    $error("STORE FAIL");
    $finish;
  end

endmodule
