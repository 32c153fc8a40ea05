// =============================================================================
// oqm_move_pool.v  entries moving between banks
// =============================================================================

module oqm_move_pool (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   mo_req,
  output reg  [3:0]   mo_gnt,
  input  wire [3:0]   mo_valid,
  input  wire [127:0] mo_tag,
  input  wire [31:0]  mo_set,
  input  wire [7:0]   mo_type,
  input  wire [7:0]   mo_bank,
  input  wire [19:0]  mo_core,
  input  wire [47:0]  mo_desc,

  output reg  [3:0]   mi_req,
  input  wire [3:0]   mi_gnt,
  output reg  [3:0]   mi_valid,
  output reg  [127:0] mi_tag,
  output reg  [31:0]  mi_set,
  output reg  [7:0]   mi_type,
  output reg  [19:0]  mi_core,
  output reg  [47:0]  mi_desc,

  output reg  [3:0]   pool_count
);

  // Eight shared places and one exchange place per bank. Any of the twelve
  // stores holds any entry: the places are kept as counts, and a store is
  // reserved for each grant until its entry arrives.
  localparam PLACES = 12;
  localparam SHARED = 4'd8;
  localparam DATA   = 59;

  // ---------------------------------------------------------------------------
  // Bank signals, registered at the boundary
  // ---------------------------------------------------------------------------

  reg [3:0]   request_seen;
  reg [3:0]   move_seen;
  reg [3:0]   slot_seen;
  reg [235:0] move_data;
  reg [7:0]   move_target;

  always @(posedge clk) begin
    if (rst) begin
      request_seen <= 4'd0;
      move_seen    <= 4'd0;
      slot_seen    <= 4'd0;
    end else begin
      request_seen <= mo_req;
      move_seen    <= mo_valid;
      slot_seen    <= mi_gnt;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : boundary
      always @(posedge clk) begin
        if (mo_valid[b]) begin
          move_data[DATA*b +: DATA] <= {mo_tag[32*b +: 32], mo_set[8*b +: 8], mo_type[2*b +: 2], mo_core[5*b +: 5], mo_desc[12*b +: 12]};
          move_target[2*b +: 2]     <= mo_bank[2*b +: 2];
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------

  reg  [PLACES-1:0]        occupied;
  reg  [PLACES-1:0]        reserved;
  reg  [2*PLACES-1:0]      place_target;
  reg  [DATA*PLACES-1:0]   place_data;
  reg  [PLACES*PLACES-1:0] older;

  // for_bank[PLACES*t + p]: store p holds an entry for bank t
  wire [4*PLACES-1:0] for_bank;
  wire [3:0]          waiting;

  genvar p;
  generate
    for (b = 0; b < 4; b = b + 1) begin : waiting_count
      for (p = 0; p < PLACES; p = p + 1) begin : place
        assign for_bank[PLACES*b + p] = occupied[p] & (place_target[2*p +: 2] == b);
      end
      assign waiting[b] = |for_bank[PLACES*b +: PLACES];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Sends to banks with a standing slot credit
  // ---------------------------------------------------------------------------

  // Each mi_gnt pulse is one slot that the bank keeps for a move, and the bank
  // has at most two out, so a credit count of two bits is enough.
  reg  [7:0]              credit;
  wire [3:0]              send;
  reg  [4*PLACES-1:0]     oldest;
  reg  [PLACES-1:0]       sent_place;

  generate
    for (b = 0; b < 4; b = b + 1) begin : send_check
      assign send[b] = (credit[2*b +: 2] != 2'd0) & waiting[b];
    end
  endgenerate

  // The oldest entry for each bank, over shared and exchange places alike
  always @* begin : find_oldest
    integer target;
    integer place;
    integer other;
    for (target = 0; target < 4; target = target + 1) begin
      for (place = 0; place < PLACES; place = place + 1) begin
        oldest[PLACES*target + place] = for_bank[PLACES*target + place];
        for (other = 0; other < PLACES; other = other + 1) begin
          if (other != place && for_bank[PLACES*target + other] && older[PLACES*other + place]) begin
            oldest[PLACES*target + place] = 1'b0;
          end
        end
      end
    end
    sent_place = {PLACES{1'b0}};
    for (target = 0; target < 4; target = target + 1) begin
      if (send[target]) begin
        sent_place = sent_place | oldest[PLACES*target +: PLACES];
      end
    end
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : send_side
      reg [DATA-1:0] send_data;

      always @* begin : select_data
        integer place;
        send_data = {DATA{1'b0}};
        for (place = 0; place < PLACES; place = place + 1) begin
          send_data = send_data | ({DATA{oldest[PLACES*b + place]}} & place_data[DATA*place +: DATA]);
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          credit[2*b +: 2] <= 2'd0;
          mi_valid[b]      <= 1'b0;
          mi_req[b]        <= 1'b0;
        end else begin
          credit[2*b +: 2] <= credit[2*b +: 2] + {1'b0, slot_seen[b]} - {1'b0, send[b]};
          mi_valid[b]      <= send[b];
          mi_req[b]        <= waiting[b];
        end
      end

      always @(posedge clk) begin
        if (send[b]) begin
          mi_tag[32*b +: 32]  <= send_data[58:27];
          mi_set[8*b +: 8]    <= send_data[26:19];
          mi_type[2*b +: 2]   <= send_data[18:17];
          mi_core[5*b +: 5]   <= send_data[16:12];
          mi_desc[12*b +: 12] <= send_data[11:0];
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Grants to banks that send an entry out
  // ---------------------------------------------------------------------------

  // Each mo_req pulse is one request, answered by one mo_gnt pulse. A request
  // takes a free shared place, or else an exchange: bank b may put its entry
  // in its exchange place while the pool holds an entry for b and no exchange
  // of b is open. The first departure to b closes the exchange, and the
  // entry in the exchange place takes over the place that departure left,
  // so the shared count stays as it was.
  reg  [7:0]  request_count;
  reg  [3:0]  shared_used;
  reg  [3:0]  exchange_open;
  reg  [1:0]  last_bank;
  reg  [7:0]  promise_count;
  reg  [47:0] promise_first;
  reg  [47:0] promise_second;

  wire        shared_free;
  wire [PLACES-1:0] store_free;
  wire [PLACES-1:0] store_first;
  wire [3:0]  exchange_ok;
  wire [3:0]  eligible;
  wire [7:0]  eligible_twice;
  wire [7:0]  rotated;
  wire [3:0]  rotated_first;
  wire [1:0]  offset;
  wire [1:0]  chosen;
  wire [3:0]  grant;
  wire        grant_shared;
  wire [3:0]  grant_exchange;

  assign shared_free = (shared_used != SHARED);
  assign store_free  = ~occupied & ~reserved;
  assign store_first = store_free & (~store_free + 1'b1);

  // An exchange is not opened for a bank that takes its last waiting entry
  // in this cycle, since nothing would be left to close it.
  generate
    for (b = 0; b < 4; b = b + 1) begin : grant_check
      assign exchange_ok[b] = ~exchange_open[b] & waiting[b] & ~send[b];
      assign eligible[b]    = (request_count[2*b +: 2] != 2'd0) & (promise_count[2*b +: 2] != 2'd2) & (shared_free | exchange_ok[b]);
    end
  endgenerate

  assign eligible_twice = {eligible, eligible};
  assign rotated        = eligible_twice >> (last_bank + 2'd1);
  assign rotated_first  = rotated[3:0] & ~(rotated[3:0] - 4'd1);
  assign offset         = {rotated_first[3] | rotated_first[2], rotated_first[3] | rotated_first[1]};
  assign chosen         = last_bank + 2'd1 + offset;
  assign grant          = (|eligible) ? (4'd1 << chosen) : 4'd0;
  assign grant_shared   = (|eligible) & shared_free;
  assign grant_exchange = shared_free ? 4'd0 : grant;

  // Departures to a bank without an open exchange give back a shared place
  wire [3:0] departure_free;
  wire [2:0] departure_count;

  assign departure_free  = send & ~exchange_open;
  assign departure_count = {2'd0, departure_free[0]} + {2'd0, departure_free[1]} + {2'd0, departure_free[2]} + {2'd0, departure_free[3]};

  always @(posedge clk) begin
    if (rst) begin
      last_bank     <= 2'd3;
      mo_gnt        <= 4'd0;
      shared_used   <= 4'd0;
      exchange_open <= 4'd0;
    end else begin
      if (|eligible) begin
        last_bank <= chosen;
      end
      mo_gnt        <= grant;
      shared_used   <= shared_used + {3'd0, grant_shared} - {1'b0, departure_count};
      exchange_open <= (exchange_open & ~send) | grant_exchange;
    end
  end

  // Requests waiting and stores promised, per bank. A promised store is kept
  // as a one-hot vector, so an arrival selects its store directly.
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_books
      wire [1:0] promise_left;

      assign promise_left = promise_count[2*b +: 2] - {1'b0, move_seen[b]};

      always @(posedge clk) begin
        if (rst) begin
          request_count[2*b +: 2] <= 2'd0;
          promise_count[2*b +: 2] <= 2'd0;
        end else begin
          request_count[2*b +: 2] <= request_count[2*b +: 2] + {1'b0, request_seen[b]} - {1'b0, grant[b]};
          promise_count[2*b +: 2] <= promise_left + {1'b0, grant[b]};
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          promise_first[PLACES*b +: PLACES]  <= {PLACES{1'b0}};
          promise_second[PLACES*b +: PLACES] <= {PLACES{1'b0}};
        end else begin
          if (move_seen[b]) begin
            promise_first[PLACES*b +: PLACES] <= promise_second[PLACES*b +: PLACES];
          end
          if (grant[b] && promise_left == 2'd0) begin
            promise_first[PLACES*b +: PLACES] <= store_first;
          end
          if (grant[b] && promise_left == 2'd1) begin
            promise_second[PLACES*b +: PLACES] <= store_first;
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Store updates
  // ---------------------------------------------------------------------------

  // from_bank[4*p + b]: store p takes the entry arriving from bank b
  wire [4*PLACES-1:0] from_bank;
  wire [PLACES-1:0]   written;

  generate
    for (p = 0; p < PLACES; p = p + 1) begin : arrival
      for (b = 0; b < 4; b = b + 1) begin : source
        assign from_bank[4*p + b] = move_seen[b] & promise_first[PLACES*b + p];
      end
      assign written[p] = |from_bank[4*p +: 4];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      occupied   <= {PLACES{1'b0}};
      reserved   <= {PLACES{1'b0}};
      pool_count <= 4'd0;
    end else begin
      occupied   <= (occupied & ~sent_place) | written;
      reserved   <= (reserved & ~written) | ((|grant) ? store_first : {PLACES{1'b0}});
      pool_count <= ones(occupied);
    end
  end

  function [3:0] ones;
    input [PLACES-1:0] bits;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < PLACES; k = k + 1) begin
        ones = ones + {3'd0, bits[k]};
      end
    end
  endfunction

  always @(posedge clk) begin : store_places
    integer place;
    integer source;
    reg [DATA-1:0] data;
    reg [1:0]      target;
    for (place = 0; place < PLACES; place = place + 1) begin
      data   = {DATA{1'b0}};
      target = 2'd0;
      for (source = 0; source < 4; source = source + 1) begin
        data   = data | ({DATA{from_bank[4*place + source]}} & move_data[DATA*source +: DATA]);
        target = target | ({2{from_bank[4*place + source]}} & move_target[2*source +: 2]);
      end
      if (written[place]) begin
        place_data[DATA*place +: DATA] <= data;
        place_target[2*place +: 2]     <= target;
      end
    end
  end

  // An entry written now is younger than every entry already held. Entries
  // written in the same cycle are ordered by bank number.
  function earlier_bank;
    input [3:0] first;
    input [3:0] second;
    begin
      earlier_bank = (first[0] & (|second[3:1])) | (first[1] & (|second[3:2])) | (first[2] & second[3]);
    end
  endfunction

  always @(posedge clk) begin : order_places
    integer first;
    integer second;
    for (first = 0; first < PLACES; first = first + 1) begin
      for (second = 0; second < PLACES; second = second + 1) begin
        if (written[first] && written[second]) begin
          older[PLACES*first + second] <= earlier_bank(from_bank[4*first +: 4], from_bank[4*second +: 4]);
        end else if (written[first]) begin
          older[PLACES*first + second] <= 1'b0;
        end else if (written[second]) begin
          older[PLACES*first + second] <= 1'b1;
        end
      end
    end
  end

endmodule
