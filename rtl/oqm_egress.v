// =============================================================================
// oqm_egress.v  release queues, descriptor read and egress port
// =============================================================================

module oqm_egress (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_early,

  input  wire [3:0]  rel_valid,
  input  wire [47:0] rel_desc,
  input  wire [19:0] rel_core,
  input  wire [3:0]  rel_ordered,
  output reg  [3:0]  rel_credit,

  output wire        rd_valid,
  output wire [11:0] rd_idx,
  input  wire [1:0]  rd_block,
  input  wire [77:0] rd_data,

  output wire        eg_valid,
  input  wire        eg_ready,
  output wire [95:0] eg_data,

  output reg         ret_valid,
  output reg  [11:0] ret_idx,
  output reg         count_released
);

  // ---------------------------------------------------------------------------
  // Release queues, four places per bank
  // ---------------------------------------------------------------------------

  // Each entry is {ordered, core, index}. A bank holds four credits, so a
  // queue never overflows.
  wire [71:0] head_entry;
  wire [3:0]  queue_ready;
  wire [3:0]  grant;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : release_queue
      reg  [17:0] entry_first;
      reg  [17:0] entry_second;
      reg  [17:0] entry_third;
      reg  [17:0] entry_fourth;
      reg  [2:0]  count;
      wire [2:0]  count_after_pop;
      wire [17:0] arriving;

      assign arriving        = {rel_ordered[b], rel_core[5*b +: 5], rel_desc[12*b +: 12]};
      assign count_after_pop = count - {2'd0, grant[b]};

      always @(posedge clk) begin
        if (rst) begin
          count <= 3'd0;
        end else begin
          count <= count_after_pop + {2'd0, rel_valid[b]};
        end
      end

      always @(posedge clk) begin
        if (grant[b]) begin
          entry_first  <= entry_second;
          entry_second <= entry_third;
          entry_third  <= entry_fourth;
        end
        if (rel_valid[b] && count_after_pop == 3'd0) begin
          entry_first <= arriving;
        end
        if (rel_valid[b] && count_after_pop == 3'd1) begin
          entry_second <= arriving;
        end
        if (rel_valid[b] && count_after_pop == 3'd2) begin
          entry_third <= arriving;
        end
        if (rel_valid[b] && count_after_pop == 3'd3) begin
          entry_fourth <= arriving;
        end
      end

      assign head_entry[18*b +: 18] = entry_first;
      assign queue_ready[b]         = (count != 3'd0) & ~rd_block[entry_first[0]];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      rel_credit <= 4'd0;
    end else begin
      rel_credit <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin over the banks
  // ---------------------------------------------------------------------------

  // Reads are issued only while the output queue and the read in flight
  // leave a place, so the queue never drops a word.
  reg  [1:0]  output_count;
  reg         read_busy;
  reg  [3:0]  last_grant;
  wire        space;
  wire [3:0]  candidate;
  wire [3:0]  above;
  wire [3:0]  masked;
  wire [3:0]  pool;
  reg  [17:0] chosen_entry;

  assign space     = ({1'b0, output_count} + {2'd0, read_busy}) < 3'd3;
  assign candidate = queue_ready & {4{space}};
  assign above     = ~((last_grant << 1) - 4'd1);
  assign masked    = candidate & above;
  assign pool      = (|masked) ? masked : candidate;
  assign grant     = pool & (~pool + 4'd1);

  always @* begin : select_entry
    integer k;
    chosen_entry = 18'd0;
    for (k = 0; k < 4; k = k + 1) begin
      chosen_entry = chosen_entry | ({18{grant[k]}} & head_entry[18*k +: 18]);
    end
  end

  assign rd_valid = |candidate;
  assign rd_idx   = chosen_entry[11:0];

  always @(posedge clk) begin
    if (rst) begin
      last_grant <= 4'b1000;
    end else if (|candidate) begin
      last_grant <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Read in flight
  // ---------------------------------------------------------------------------

  reg [17:0] read_entry;

  always @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= rd_valid;
    end
  end

  always @(posedge clk) begin
    if (rd_valid) begin
      read_entry <= chosen_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue of three words
  // ---------------------------------------------------------------------------

  reg  [95:0] word_first;
  reg  [95:0] word_second;
  reg  [95:0] word_third;
  reg         valid_first;
  wire        send;
  wire [1:0]  count_after_send;
  wire [95:0] arriving_word;

  assign send             = valid_first & eg_ready;
  assign count_after_send = output_count - {1'b0, send};
  assign arriving_word    = {read_entry[17], read_entry[16:12], read_entry[11:0], rd_data};

  always @(posedge clk) begin
    if (rst) begin
      output_count <= 2'd0;
    end else begin
      output_count <= count_after_send + {1'b0, read_busy};
    end
  end

  // The port valid also falls with the early reset, together with the readies
  always @(posedge clk) begin
    if (rst || rst_early) begin
      valid_first <= 1'b0;
    end else begin
      valid_first <= (count_after_send != 2'd0) | read_busy;
    end
  end

  // The port word is reset and moves up only from loaded places, so eg_data
  // never shows an unknown value.
  always @(posedge clk) begin
    if (rst) begin
      word_first <= 96'd0;
    end else begin
      if (send && output_count != 2'd1) begin
        word_first <= word_second;
      end
      if (read_busy && count_after_send == 2'd0) begin
        word_first <= arriving_word;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      word_second <= word_third;
    end
    if (read_busy && count_after_send == 2'd1) begin
      word_second <= arriving_word;
    end
    if (read_busy && count_after_send == 2'd2) begin
      word_third <= arriving_word;
    end
  end

  assign eg_valid = valid_first;
  assign eg_data  = word_first;

  // ---------------------------------------------------------------------------
  // Index return and counter event
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      ret_valid      <= 1'b0;
      count_released <= 1'b0;
    end else begin
      ret_valid      <= send;
      count_released <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      ret_idx <= word_first[89:78];
    end
  end

endmodule
