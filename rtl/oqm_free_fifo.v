// =============================================================================
// oqm_free_fifo.v  free descriptor indices
// =============================================================================

module oqm_free_fifo (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        pop,
  output reg         idx_valid,
  output reg  [11:0] idx,

  input  wire        push_valid,
  input  wire [11:0] push_idx
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  reg  [12:0]  init_count;
  reg  [191:0] pop_word;
  reg  [4:0]   pop_count;
  reg  [3:0]   pop_read;
  reg  [191:0] push_word;
  reg  [4:0]   push_count;
  reg  [7:0]   write_pointer;
  reg  [7:0]   read_pointer;
  reg  [8:0]   stored_words;
  reg          read_pending;

  wire [255:0] sram_rdata;
  wire [255:0] sram_wdata;

  // ---------------------------------------------------------------------------
  // Sources of the next index
  // ---------------------------------------------------------------------------

  // Indices come from the counter until every one has been issued once after
  // reset, so the memory needs no reload sweep.
  wire        from_init;
  wire        from_pop;
  wire        from_push;
  wire        refill;
  wire        take_init;
  wire        take_pop;
  wire        take_push;
  wire [11:0] pop_entry;
  wire [11:0] push_entry;
  wire [4:0]  push_top;

  assign from_init  = ~init_count[12];
  assign from_pop   = (pop_count != 5'd0);
  assign from_push  = (pop_count == 5'd0) & (stored_words == 9'd0) & ~read_pending & (push_count != 5'd0) & (push_count != 5'd16);
  assign refill     = ~idx_valid | pop;
  assign take_init  = refill & from_init;
  assign take_pop   = refill & ~from_init & from_pop;
  assign take_push  = refill & ~from_init & ~from_pop & from_push;
  assign push_top   = push_count - 5'd1;
  assign pop_entry  = pop_word[12*pop_read +: 12];
  assign push_entry = push_word[12*push_top[3:0] +: 12];

  always @(posedge clk) begin
    if (rst) begin
      idx_valid <= 1'b0;
    end else if (refill) begin
      idx_valid <= from_init | from_pop | from_push;
    end
  end

  always @(posedge clk) begin
    if (take_init) begin
      idx <= init_count[11:0];
    end else if (take_pop) begin
      idx <= pop_entry;
    end else if (take_push) begin
      idx <= push_entry;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      init_count <= 13'd0;
    end else if (take_init) begin
      init_count <= init_count + 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  // A full push buffer is written at once and a read waits for it, so the
  // port decision depends on flops alone.
  wire flush;
  wire sram_read;

  assign flush     = (push_count == 5'd16);
  assign sram_read = (pop_count == 5'd0) & (stored_words != 9'd0) & ~read_pending & ~flush;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : pack
      assign sram_wdata[16*k +: 16] = {4'd0, push_word[12*k +: 12]};
    end
  endgenerate

  oqm_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (flush | sram_read),
    .we    (flush),
    .addr  (flush ? write_pointer : read_pointer),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored_words  <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, flush};
      read_pointer  <= read_pointer + {7'd0, sram_read};
      stored_words  <= stored_words + {8'd0, flush} - {8'd0, sram_read};
      read_pending  <= sram_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Pop buffer
  // ---------------------------------------------------------------------------

  wire pop_clk;

  oqm_clock_gate u_pop_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (pop_clk)
  );

  generate
    for (k = 0; k < 16; k = k + 1) begin : unpack
      always @(posedge pop_clk) begin
        pop_word[12*k +: 12] <= sram_rdata[16*k +: 12];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      pop_count <= 5'd0;
      pop_read  <= 4'd0;
    end else if (read_pending) begin
      pop_count <= 5'd16;
      pop_read  <= 4'd0;
    end else if (take_pop) begin
      pop_count <= pop_count - 5'd1;
      pop_read  <= pop_read + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Push buffer
  // ---------------------------------------------------------------------------

  wire       push_clk;
  wire [4:0] push_slot;

  assign push_slot = flush ? 5'd0 : (take_push ? push_top : push_count);

  oqm_clock_gate u_push_gate (
    .clk     (clk),
    .en      (push_valid),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (push_clk)
  );

  generate
    for (k = 0; k < 16; k = k + 1) begin : fill
      always @(posedge push_clk) begin
        if (push_valid && push_slot[3:0] == k) begin
          push_word[12*k +: 12] <= push_idx;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      push_count <= 5'd0;
    end else if (flush) begin
      push_count <= {4'd0, push_valid};
    end else begin
      push_count <= push_count + {4'd0, push_valid} - {4'd0, take_push};
    end
  end

endmodule
