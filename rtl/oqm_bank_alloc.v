// =============================================================================
// oqm_bank_alloc.v  free slot search, free count and slot grants
// =============================================================================

module oqm_bank_alloc #(
  parameter ENTRIES = 1024
) (
  input  wire               clk,
  input  wire               rst,

  input  wire [ENTRIES-1:0] free_slots,

  input  wire               claim_valid,
  input  wire [9:0]         claim_slot,
  input  wire               claim_move,
  input  wire               claim_hold,
  input  wire               release_valid,

  input  wire               demand,
  input  wire               returned,
  output reg                mi_gnt,
  output reg                mi_recall,

  output reg                slot_valid,
  output reg  [9:0]         slot,
  input  wire [3:0]         add_held,
  input  wire [2:0]         add_prepaid,
  input  wire               head_paid,
  output wire               add_room,
  output wire               early_room,
  output reg  [10:0]        stat_free
);

  localparam GROUPS = (ENTRIES + 31) / 32;
  localparam [10:0] SIZE  = ENTRIES[10:0];
  localparam [10:0] SPARE = 11'd2;

  // ---------------------------------------------------------------------------
  // Free count and reserved slots
  // ---------------------------------------------------------------------------

  reg  [10:0] free_count;
  reg  [1:0]  reserved;
  wire [10:0] kept;
  wire        standing;
  wire        grant;
  wire        recall;

  // Up to two slots are reserved for moves in, each one a credit held by the
  // pool, and the pool picks which entry takes it. While the bank has room to
  // spare the credits stand, so a move goes on without a round trip. Nearer
  // full, a credit is given only while the pool asks for one (demand), and
  // the bank calls back the credits it holds out when no free slot is left
  // beyond them, so that work-adds can fill the bank. A reservation ends when
  // its move-in starts, or when the pool gives the credit back unused. Paid
  // adds keep a slot each as well. An add needs a slot beyond the others'
  // reservations, counting one made in the same cycle, so moves that wait in
  // the pool take freed slots first.
  assign kept       = {9'd0, reserved} + {8'd0, add_prepaid};
  assign standing   = (free_count > kept + SPARE);
  assign grant      = (reserved != 2'd2) & (free_count > kept) & (demand | standing);
  assign recall     = ~demand & (reserved != 2'd0) & (free_count <= kept);
  assign add_room   = (free_count + {10'd0, head_paid} > kept + {10'd0, grant});
  assign early_room = (free_count > kept + {7'd0, add_held} + SPARE);

  always @(posedge clk) begin
    if (rst) begin
      free_count <= SIZE;
      reserved   <= 2'd0;
      mi_gnt     <= 1'b0;
      mi_recall  <= 1'b0;
      stat_free  <= SIZE;
    end else begin
      free_count <= free_count - {10'd0, claim_valid} + {10'd0, release_valid};
      reserved   <= reserved + {1'b0, grant} - {1'b0, claim_valid & claim_move} - {1'b0, returned};
      mi_gnt     <= grant;
      mi_recall  <= recall;
      stat_free  <= free_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Claimed slots still shown free
  // ---------------------------------------------------------------------------

  // A claimed slot turns valid at its commit two cycles later and reaches the
  // group search one cycle after that, so it is masked for three cycles. The
  // ages stand still while the commit stage is held.
  reg [9:0] claimed_first;
  reg [9:0] claimed_second;
  reg [1:0] claimed_first_age;
  reg [1:0] claimed_second_age;

  always @(posedge clk) begin
    if (rst) begin
      claimed_first_age  <= 2'd0;
      claimed_second_age <= 2'd0;
    end else if (claim_valid) begin
      claimed_first      <= claim_slot;
      claimed_first_age  <= 2'd3;
      claimed_second     <= claimed_first;
      claimed_second_age <= (claimed_first_age == 2'd0) ? 2'd0 : claimed_first_age - 2'd1;
    end else if (!claim_hold) begin
      claimed_first_age  <= (claimed_first_age == 2'd0) ? 2'd0 : claimed_first_age - 2'd1;
      claimed_second_age <= (claimed_second_age == 2'd0) ? 2'd0 : claimed_second_age - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group search
  // ---------------------------------------------------------------------------

  wire [GROUPS*32-1:0] free_padded;
  reg  [GROUPS-1:0]    group_any;
  reg  [GROUPS*5-1:0]  group_first;

  generate
    if (GROUPS * 32 > ENTRIES) begin : pad
      assign free_padded = {{(GROUPS*32-ENTRIES){1'b0}}, free_slots};
    end else begin : exact
      assign free_padded = free_slots;
    end
  endgenerate

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      reg [4:0] first;

      always @* begin : search
        integer k;
        first = 5'd0;
        for (k = 31; k >= 0; k = k - 1) begin
          if (free_padded[32*g + k]) begin
            first = k[4:0];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          group_any[g] <= 1'b0;
        end else begin
          group_any[g] <= |free_padded[32*g +: 32];
        end
      end

      always @(posedge clk) begin
        group_first[5*g +: 5] <= first;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slot choice
  // ---------------------------------------------------------------------------

  wire [GROUPS-1:0] group_usable;
  reg  [4:0]        chosen;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : usable
      localparam [4:0] GROUP_ID = g;

      wire [9:0] candidate;
      wire       match_first;
      wire       match_second;

      assign candidate       = {GROUP_ID, group_first[5*g +: 5]};
      assign match_first     = (claimed_first_age != 2'd0) & (claimed_first == candidate);
      assign match_second    = (claimed_second_age != 2'd0) & (claimed_second == candidate);
      assign group_usable[g] = group_any[g] & ~match_first & ~match_second;
    end
  endgenerate

  always @* begin : choose
    integer k;
    chosen = 5'd0;
    for (k = GROUPS - 1; k >= 0; k = k - 1) begin
      if (group_usable[k]) begin
        chosen = k[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= |group_usable;
    end
  end

  always @(posedge clk) begin
    slot <= {chosen, group_first[5*chosen +: 5]};
  end

endmodule
