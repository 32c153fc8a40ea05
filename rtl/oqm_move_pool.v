// =============================================================================
// oqm_move_pool.v  entries moving between banks
// =============================================================================

module oqm_move_pool (
  input  wire         clk,
  input  wire         rst,

  input  wire [7:0]   place_req,
  input  wire [15:0]  place_bank,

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
  input  wire [3:0]   mi_recall,
  output reg  [3:0]   mi_return,
  output reg  [3:0]   mi_valid,
  output reg  [127:0] mi_tag,
  output reg  [31:0]  mi_set,
  output reg  [7:0]   mi_type,
  output reg  [19:0]  mi_core,
  output reg  [47:0]  mi_desc,

  output reg  [3:0]   pool_count
);

  // Eight shared places and one exchange place per bank. Any of the twelve
  // stores holds any entry: the places are kept as counts, and an arriving
  // entry takes a free store.
  localparam PLACES = 12;
  localparam SHARED = 4'd8;
  localparam DATA   = 59;

  genvar b;
  genvar p;

  // ---------------------------------------------------------------------------
  // Bank signals, registered at the boundary
  // ---------------------------------------------------------------------------

  reg [3:0]          move_seen;
  reg [3:0]          slot_seen;
  reg [3:0]          recall_seen;
  reg [4*DATA-1:0]   move_data;
  reg [7:0]          move_target;

  always @(posedge clk) begin
    if (rst) begin
      move_seen   <= 4'd0;
      slot_seen   <= 4'd0;
      recall_seen <= 4'd0;
    end else begin
      move_seen   <= mo_valid;
      slot_seen   <= mi_gnt;
      recall_seen <= mi_recall;
    end
  end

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
  reg  [2*PLACES-1:0]      place_target;
  reg  [DATA*PLACES-1:0]   place_data;
  reg  [PLACES*PLACES-1:0] older;

  // for_bank[PLACES*t + p]: store p holds an entry for bank t
  wire [4*PLACES-1:0] for_bank;
  wire [3:0]          waiting;
  wire [15:0]         waiting_count;

  generate
    for (b = 0; b < 4; b = b + 1) begin : waiting_count_of
      for (p = 0; p < PLACES; p = p + 1) begin : place
        assign for_bank[PLACES*b + p] = occupied[p] & (place_target[2*p +: 2] == b);
      end
      assign waiting[b]              = |for_bank[PLACES*b +: PLACES];
      assign waiting_count[4*b +: 4] = ones(for_bank[PLACES*b +: PLACES]);
    end
  endgenerate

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

  // ---------------------------------------------------------------------------
  // Arrivals
  // ---------------------------------------------------------------------------

  // arrive_for[4*t + s]: the entry arriving from bank s is for bank t
  wire [15:0] arrive_for;
  wire [3:0]  arriving;

  generate
    for (b = 0; b < 4; b = b + 1) begin : arrival_target
      for (p = 0; p < 4; p = p + 1) begin : source
        assign arrive_for[4*b + p] = move_seen[p] & (move_target[2*p +: 2] == b);
      end
      assign arriving[b] = |arrive_for[4*b +: 4];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Sends to banks holding a slot credit
  // ---------------------------------------------------------------------------

  // A bank with a credit takes its oldest stored entry. With none stored, an
  // entry arriving for it goes straight on, the lowest source bank first, as
  // stored entries are ordered.
  reg  [7:0]          credit;
  wire [3:0]          send;
  wire [15:0]         pass_by;
  wire [3:0]          send_stored;
  wire [3:0]          passed;
  reg  [4*PLACES-1:0] oldest;
  reg  [PLACES-1:0]   sent_place;

  generate
    for (b = 0; b < 4; b = b + 1) begin : send_check
      wire [3:0] arrivals;

      assign arrivals       = arrive_for[4*b +: 4];
      assign send[b]        = (credit[2*b +: 2] != 2'd0) & (waiting[b] | arriving[b]);
      assign send_stored[b] = send[b] & waiting[b];

      // pass_by[4*b + s]: the entry from bank s goes straight to bank b
      assign pass_by[4*b +: 4] = (send[b] & ~waiting[b]) ? (arrivals & (~arrivals + 4'd1)) : 4'd0;
    end
  endgenerate

  generate
    for (p = 0; p < 4; p = p + 1) begin : passed_source
      assign passed[p] = pass_by[p] | pass_by[4 + p] | pass_by[8 + p] | pass_by[12 + p];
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
      if (send_stored[target]) begin
        sent_place = sent_place | oldest[PLACES*target +: PLACES];
      end
    end
  end

  // A credit goes back on request only while nothing is held or arriving
  // for the bank, so that a credit a waiting entry needs is never returned.
  wire [3:0] give_back;

  generate
    for (b = 0; b < 4; b = b + 1) begin : send_side
      reg  [DATA-1:0] stored_data;
      reg  [DATA-1:0] passing_data;
      wire [DATA-1:0] send_data;

      assign give_back[b] = recall_seen[b] & (credit[2*b +: 2] != 2'd0) & ~waiting[b] & ~arriving[b];

      always @* begin : select_data
        integer place;
        integer source;
        stored_data  = {DATA{1'b0}};
        passing_data = {DATA{1'b0}};
        for (place = 0; place < PLACES; place = place + 1) begin
          stored_data = stored_data | ({DATA{oldest[PLACES*b + place]}} & place_data[DATA*place +: DATA]);
        end
        for (source = 0; source < 4; source = source + 1) begin
          passing_data = passing_data | ({DATA{pass_by[4*b + source]}} & move_data[DATA*source +: DATA]);
        end
      end

      assign send_data = waiting[b] ? stored_data : passing_data;

      always @(posedge clk) begin
        if (rst) begin
          credit[2*b +: 2] <= 2'd0;
          mi_valid[b]      <= 1'b0;
          mi_return[b]     <= 1'b0;
          mi_req[b]        <= 1'b0;
        end else begin
          credit[2*b +: 2] <= credit[2*b +: 2] + {1'b0, slot_seen[b]} - {1'b0, send[b]} - {1'b0, give_back[b]};
          mi_valid[b]      <= send[b];
          mi_return[b]     <= give_back[b];
          mi_req[b]        <= (waiting_count[4*b +: 4] > {2'd0, credit[2*b +: 2]});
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

  // The core table asks for a place for every accepted switch to another
  // bank, ahead of the SWITCH mark, so the grant is normally at the bank
  // before the entry can leave. Grants are counted per bank and any head of
  // that bank may use one. A request takes a free shared place, or else an
  // exchange: bank b may put its entry in its exchange place while the pool
  // holds an entry for b and no exchange of b is open. The first departure
  // to b closes the exchange, and the entry in the exchange place takes over
  // the place that departure left, so the shared count stays as it was.
  // Several banks may be granted in one cycle, taking the free places in
  // turn from the bank after the one that led last.
  reg  [23:0] request_count;
  reg  [7:0]  promise_count;
  reg  [3:0]  shared_used;
  reg  [3:0]  exchange_open;
  reg  [1:0]  turn_last;

  wire [3:0]  need;
  wire [1:0]  turn_first;
  wire [1:0]  turn_back;
  wire [3:0]  exchange_ok;
  wire [3:0]  shared_free;
  wire [7:0]  need_twice;
  wire [3:0]  need_turn;
  wire [2:0]  need_ahead [0:3];
  wire [3:0]  grant_turn;
  wire [7:0]  grant_twice;
  wire [3:0]  grant_shared;
  wire [3:0]  grant_exchange;
  wire [3:0]  grant;
  wire [2:0]  shared_count;

  assign shared_free = SHARED - shared_used;

  // An exchange is not opened for a bank that takes its last waiting entry
  // in this cycle, since nothing would be left to close it.
  generate
    for (b = 0; b < 4; b = b + 1) begin : grant_check
      assign exchange_ok[b] = ~exchange_open[b] & waiting[b] & ~send_stored[b];
      assign need[b]        = (request_count[6*b +: 6] != 6'd0) & (promise_count[2*b +: 2] != 2'd3);
    end
  endgenerate

  // Needs in turn order, starting after the last bank served
  assign need_twice = {need, need};
  assign turn_first = turn_last + 2'd1;
  assign turn_back  = 2'd3 - turn_last;
  assign need_turn  = need_twice[{1'b0, turn_first} +: 4];

  assign need_ahead[0] = 3'd0;
  assign need_ahead[1] = {2'd0, need_turn[0]};
  assign need_ahead[2] = {2'd0, need_turn[0]} + {2'd0, need_turn[1]};
  assign need_ahead[3] = {2'd0, need_turn[0]} + {2'd0, need_turn[1]} + {2'd0, need_turn[2]};

  generate
    for (b = 0; b < 4; b = b + 1) begin : turn
      assign grant_turn[b] = need_turn[b] & ({1'b0, need_ahead[b]} < shared_free);
    end
  endgenerate

  // Back from turn order to bank order
  assign grant_twice    = {grant_turn, grant_turn};
  assign grant_shared   = grant_twice[{1'b0, turn_back} +: 4];
  assign grant_exchange = need & ~grant_shared & exchange_ok;
  assign grant          = grant_shared | grant_exchange;
  assign shared_count   = {2'd0, grant_shared[0]} + {2'd0, grant_shared[1]} + {2'd0, grant_shared[2]} + {2'd0, grant_shared[3]};

  // Departures to a bank without an open exchange give back a shared place
  wire [3:0] departure_free;
  wire [2:0] departure_count;

  assign departure_free  = send & ~exchange_open;
  assign departure_count = {2'd0, departure_free[0]} + {2'd0, departure_free[1]} + {2'd0, departure_free[2]} + {2'd0, departure_free[3]};

  // Requests arriving from the core table's eight ports
  reg [15:0] asked;

  always @* begin : count_requests
    integer port;
    integer target;
    asked = 16'd0;
    for (target = 0; target < 4; target = target + 1) begin
      for (port = 0; port < 8; port = port + 1) begin
        asked[4*target +: 4] = asked[4*target +: 4] + {3'd0, place_req[port] & (place_bank[2*port +: 2] == target[1:0])};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      turn_last     <= 2'd3;
      mo_gnt        <= 4'd0;
      shared_used   <= 4'd0;
      exchange_open <= 4'd0;
    end else begin
      if (|grant) begin
        turn_last <= turn_last + 2'd1;
      end
      mo_gnt        <= grant;
      shared_used   <= shared_used + {1'b0, shared_count} - {1'b0, departure_count};
      exchange_open <= (exchange_open & ~send) | grant_exchange;
    end
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank_books
      always @(posedge clk) begin
        if (rst) begin
          request_count[6*b +: 6] <= 6'd0;
          promise_count[2*b +: 2] <= 2'd0;
        end else begin
          request_count[6*b +: 6] <= request_count[6*b +: 6] + {2'd0, asked[4*b +: 4]} - {5'd0, grant[b]};
          promise_count[2*b +: 2] <= promise_count[2*b +: 2] + {1'b0, grant[b]} - {1'b0, move_seen[b]};
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Store updates
  // ---------------------------------------------------------------------------

  // Entries that do not go straight on take free stores, bank 0 first. Every
  // arrival had a grant, so stores held and promised never exceed twelve.
  wire [3:0]          store_in;
  wire [3*PLACES-1:0] free_before;
  wire [4*PLACES-1:0] store_pick;

  assign store_in = move_seen & ~passed;

  generate
    for (p = 0; p < 4; p = p + 1) begin : store_choice
      wire [PLACES-1:0] open_stores;

      if (p == 0) begin : first
        assign open_stores = ~occupied;
      end else begin : next
        assign open_stores = free_before[PLACES*(p-1) +: PLACES] & ~store_pick[PLACES*(p-1) +: PLACES];
      end

      if (p < 3) begin : pass_on
        assign free_before[PLACES*p +: PLACES] = open_stores;
      end

      assign store_pick[PLACES*p +: PLACES] = store_in[p] ? (open_stores & (~open_stores + 1'b1)) : {PLACES{1'b0}};
    end
  endgenerate

  // from_bank[4*p + b]: store p takes the entry arriving from bank b
  wire [4*PLACES-1:0] from_bank;
  wire [PLACES-1:0]   written;

  generate
    for (p = 0; p < PLACES; p = p + 1) begin : arrival
      for (b = 0; b < 4; b = b + 1) begin : source
        assign from_bank[4*p + b] = store_pick[PLACES*b + p];
      end
      assign written[p] = |from_bank[4*p +: 4];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      occupied   <= {PLACES{1'b0}};
      pool_count <= 4'd0;
    end else begin
      occupied   <= (occupied & ~sent_place) | written;
      pool_count <= ones(occupied);
    end
  end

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
