// =============================================================================
// oqm_desc_store.v  descriptor store of 4096 entries
// =============================================================================

module oqm_desc_store (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        wr_valid,
  input  wire [11:0] wr_idx,
  input  wire [77:0] wr_data,
  output wire [1:0]  wr_room,

  input  wire        rd_valid,
  input  wire [11:0] rd_idx,
  output wire [1:0]  rd_block,
  output wire [77:0] rd_data
);

  // A write that has waited this many cycles behind reads takes its pair in
  // the next cycle, and reads of that pair hold off for that one cycle.
  localparam [1:0] WAIT_LIMIT = 2'd3;

  // ---------------------------------------------------------------------------
  // Write request register
  // ---------------------------------------------------------------------------

  reg         in_valid;
  reg  [11:0] in_idx;
  reg  [77:0] in_data;
  wire        in_clk;

  oqm_clock_gate u_in_gate (
    .clk     (clk),
    .en      (wr_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (in_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wr_valid;
    end
  end

  always @(posedge in_clk) begin
    in_idx  <= wr_idx;
    in_data <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // Two pairs, chosen by the low index bit
  // ---------------------------------------------------------------------------

  // Reads take their pair first. A write that meets a read waits in a
  // two-entry buffer, and the work-add path issues to a pair only while the
  // buffer and the request register leave it a place.
  //
  // A read never meets a write still on its way to the macros, so nothing
  // is forwarded. A write reaches its macros at most eight cycles after
  // issue, because a buffered write takes the pair once it has waited
  // WAIT_LIMIT cycles and at most one write waits ahead of it. Egress reads
  // an index only after the entry's release, which needs the add's commit
  // event and then a DONE mark back into the bank. That path holds nine
  // registers at the top and the bank boundary besides the bank's own tag
  // and link reads, so the read comes at least ten cycles after issue.
  wire [155:0] pair_rdata;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : pair
      reg  [1:0]  buffer_count;
      reg  [1:0]  wait_count;
      reg  [10:0] buffer_addr_first;
      reg  [10:0] buffer_addr_second;
      reg  [77:0] buffer_data_first;
      reg  [77:0] buffer_data_second;
      wire        buffer_clk;

      wire        in_here;
      wire        read_here;
      wire        force_write;
      wire        drain;
      wire        direct;
      wire        enqueue;
      wire [1:0]  count_after_drain;
      wire        sram_ce;
      wire        sram_we;
      wire [10:0] sram_addr;
      wire [77:0] sram_wdata;

      assign in_here           = in_valid & (in_idx[0] == p);
      assign force_write       = (buffer_count != 2'd0) & (wait_count == WAIT_LIMIT);
      assign read_here         = rd_valid & (rd_idx[0] == p);
      assign drain             = ~read_here & (buffer_count != 2'd0);
      assign direct            = ~read_here & (buffer_count == 2'd0) & in_here;
      assign enqueue           = in_here & ~direct;
      assign count_after_drain = buffer_count - {1'b0, drain};

      assign sram_ce    = read_here | drain | direct;
      assign sram_we    = drain | direct;
      assign sram_addr  = read_here ? rd_idx[11:1] : (drain ? buffer_addr_first : in_idx[11:1]);
      assign sram_wdata = drain ? buffer_data_first : in_data;

      assign rd_block[p] = force_write;
      assign wr_room[p]  = (buffer_count == 2'd0) | ((buffer_count == 2'd1) & ~in_here);

      // Write buffer
      oqm_clock_gate u_buffer_gate (
        .clk     (clk),
        .en      (drain | enqueue),
        .test_en (scan_en),
        .rst     (rst),
        .gclk    (buffer_clk)
      );

      always @(posedge clk) begin
        if (rst) begin
          buffer_count <= 2'd0;
          wait_count   <= 2'd0;
        end else begin
          buffer_count <= count_after_drain + {1'b0, enqueue};
          if (drain || buffer_count == 2'd0) begin
            wait_count <= 2'd0;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
      end

      always @(posedge buffer_clk) begin
        if (drain) begin
          buffer_addr_first <= buffer_addr_second;
          buffer_data_first <= buffer_data_second;
        end
        if (enqueue && count_after_drain == 2'd0) begin
          buffer_addr_first <= in_idx[11:1];
          buffer_data_first <= in_data;
        end
        if (enqueue && count_after_drain == 2'd1) begin
          buffer_addr_second <= in_idx[11:1];
          buffer_data_second <= in_data;
        end
      end

      // Macros, low and high halves of the word
      oqm_sram_2048x39 u_low (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata[38:0]),
        .rdata (pair_rdata[78*p +: 39])
      );

      oqm_sram_2048x39 u_high (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata[77:39]),
        .rdata (pair_rdata[78*p+39 +: 39])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  reg read_pair;

  always @(posedge clk) begin
    read_pair <= rd_idx[0];
  end

  assign rd_data = read_pair ? pair_rdata[155:78] : pair_rdata[77:0];

endmodule
