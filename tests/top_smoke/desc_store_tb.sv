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

  // Per-pair counts of the sustained run
  bit measuring = 1'b0;
  int measured_cycles;
  int pair_busy [2];
  int pair_reads [2];
  int pair_writes [2];
  int run_write_worst;

  // A whole run loads both pairs evenly even when they split the index range
  // by halves, so the shares are also checked over windows.
  localparam int WINDOW = 512;

  int window_cycles;
  int window_busy [2];
  int window_count;
  int window_low [2];
  int window_high [2];

  // Sampled just after the falling edge, once the driver has set the inputs
  always @(negedge clk) begin
    #0.1;
    if (!rst) begin
      if (wr_valid) begin
        requested_at[wr_idx] = now;
      end
      for (int p = 0; p < 2; p++) begin
        bit        ce;
        bit        we;
        bit [77:0] data;
        ce   = (p == 0) ? dut.pair[0].sram_ce : dut.pair[1].sram_ce;
        we   = ce & ((p == 0) ? dut.pair[0].sram_we : dut.pair[1].sram_we);
        data = (p == 0) ? dut.pair[0].sram_wdata : dut.pair[1].sram_wdata;
        if (measuring) begin
          if (ce) pair_busy[p]++;
          if (ce) window_busy[p]++;
          if (ce && we) pair_writes[p]++;
          if (ce && !we) pair_reads[p]++;
        end

        // Every write of this bench carries its index in the top bits
        if (we) begin
          bit [11:0] index;
          index = data[77:66];
          if (!requested_at.exists(index)) begin
            fail($sformatf("macro write of index %0d that was never requested", index));
          end else begin
            int waited;
            waited = now - requested_at[index];
            if (waited > write_worst) write_worst = waited;
            if (measuring && waited > run_write_worst) run_write_worst = waited;
            if (waited > WRITE_LIMIT) fail($sformatf("write of index %0d took %0d cycles to its macros", index, waited));
            requested_at.delete(index);
          end
        end
      end

      if (measuring) begin
        measured_cycles++;
        window_cycles++;
        if (window_cycles == WINDOW) begin
          for (int p = 0; p < 2; p++) begin
            int share;
            share = 100 * window_busy[p] / WINDOW;
            if (window_count == 0 || share < window_low[p]) window_low[p] = share;
            if (window_count == 0 || share > window_high[p]) window_high[p] = share;
            window_busy[p] = 0;
          end
          window_count++;
          window_cycles = 0;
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

  // Sustained traffic: one write every two cycles, and reads of the same
  // indices IN_FLIGHT packets behind. Shape 0 offers a read in a write's
  // cycle, shape 1 a cycle later, where it meets its pair's registered
  // write, and shape 2 four back-to-back reads every eight cycles.
  localparam int PACKETS   = 8192;
  localparam int IN_FLIGHT = 16;
  localparam int OVERHEAD  = 2 * IN_FLIGHT + 16;

  function automatic int read_due(input int packet, input int shape);
    if (shape == 2) begin
      return 8 * ((packet + IN_FLIGHT) / 4) + 8;
    end
    return 2 * (packet + IN_FLIGHT) + shape;
  endfunction

  task automatic sustained(input int shape);
    int  next_write;
    int  next_read;
    int  write_stalls [2];
    int  read_stalls [2];
    int  cycles;
    int  limit;
    real per_packet;
    bit  r;
    bit  w;

    next_write      = 0;
    next_read       = 0;
    cycles          = 0;
    limit           = 2 * PACKETS + OVERHEAD;
    measured_cycles = 0;
    run_write_worst = 0;
    window_cycles   = 0;
    window_count    = 0;
    for (int p = 0; p < 2; p++) begin
      pair_busy[p]    = 0;
      pair_reads[p]   = 0;
      pair_writes[p]  = 0;
      window_busy[p]  = 0;
      write_stalls[p] = 0;
      read_stalls[p]  = 0;
    end

    measuring = 1'b1;
    while ((next_read < PACKETS || requested_at.size() != 0) && cycles < 2 * limit) begin
      bit        want_write;
      bit        want_read;
      bit [11:0] write_idx;
      bit [11:0] read_idx;
      write_idx  = 12'(next_write);
      read_idx   = 12'(next_read);
      want_write = (next_write < PACKETS) && (2 * next_write <= cycles);
      want_read  = (next_read < next_write) && (read_due(next_read, shape) <= cycles);
      cycle(want_read, read_idx, want_write, write_idx, 10 + 4 * shape + next_write / 4096, r, w);
      if (want_write && !w) write_stalls[write_idx[0]]++;
      if (want_read && !r) read_stalls[read_idx[0]]++;
      if (w) next_write++;
      if (r) next_read++;
      cycles++;
    end
    idle_cycle();
    measuring = 1'b0;

    per_packet = real'(cycles) / real'(PACKETS);
    $display("STORE sustained shape %0d: %0d packets in %0d cycles, %.3f cycles per packet (limit %0d cycles)",
             shape, PACKETS, cycles, per_packet, limit);
    for (int p = 0; p < 2; p++) begin
      $display("STORE sustained shape %0d pair %0d: busy %0d of %0d cycles (%.1f%%), %0d reads, %0d writes, %0d write stalls, %0d read stalls, windows of %0d cycles %0d%% to %0d%%",
               shape, p, pair_busy[p], measured_cycles, 100.0 * pair_busy[p] / measured_cycles, pair_reads[p], pair_writes[p],
               write_stalls[p], read_stalls[p], WINDOW, window_low[p], window_high[p]);
    end
    $display("STORE sustained shape %0d: longest write wait %0d cycles (limit %0d)", shape, run_write_worst, WRITE_LIMIT);

    if (next_read < PACKETS) fail($sformatf("shape %0d: only %0d of %0d packets read back", shape, next_read, PACKETS));
    if (cycles > limit) fail($sformatf("shape %0d: %0d cycles for %0d packets, limit %0d", shape, cycles, PACKETS, limit));
    for (int p = 0; p < 2; p++) begin
      real share;
      share = 100.0 * pair_busy[p] / measured_cycles;
      if (share < 40.0 || share > 60.0) fail($sformatf("shape %0d: pair %0d busy %.1f%% of the run", shape, p, share));
      // Each pair is offered half its cycles, so no access need wait
      if (write_stalls[p] != 0 || read_stalls[p] != 0) begin
        fail($sformatf("shape %0d: pair %0d stalled %0d writes and %0d reads", shape, p, write_stalls[p], read_stalls[p]));
      end
      if (window_low[p] < 40 || window_high[p] > 60) begin
        fail($sformatf("shape %0d: pair %0d busy %0d%% to %0d%% of %0d-cycle windows", shape, p, window_low[p], window_high[p], WINDOW));
      end
    end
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

    // Sustained traffic over two wraps of the index range
    for (int shape = 0; shape < 3; shape++) begin
      sustained(shape);
    end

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
