// =============================================================================
// move_pool_tb.sv  move pool grants, exchanges and slot credits
// =============================================================================

`timescale 1ns/1ps

module move_pool_tb;

  localparam real PERIOD = 0.8928;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  reg  [7:0]   place_req  = 8'd0;
  reg  [15:0]  place_bank = 16'd0;
  wire [3:0]   mo_gnt;
  reg  [3:0]   mo_valid = 4'd0;
  reg  [127:0] mo_tag   = 128'd0;
  reg  [31:0]  mo_set   = 32'd0;
  reg  [7:0]   mo_type  = 8'd0;
  reg  [7:0]   mo_bank  = 8'd0;
  reg  [19:0]  mo_core  = 20'd0;
  reg  [47:0]  mo_desc  = 48'd0;
  wire [3:0]   mi_req;
  reg  [3:0]   mi_gnt   = 4'd0;
  reg  [3:0]   mi_recall = 4'd0;
  wire [3:0]   mi_return;
  wire [3:0]   mi_valid;
  wire [127:0] mi_tag;
  wire [31:0]  mi_set;
  wire [7:0]   mi_type;
  wire [19:0]  mi_core;
  wire [47:0]  mi_desc;
  wire [3:0]   pool_count;

  oqm_move_pool dut (
    .clk        (clk),
    .rst        (rst),
    .place_req  (place_req),
    .place_bank (place_bank),
    .mo_gnt     (mo_gnt),
    .mo_valid   (mo_valid),
    .mo_tag     (mo_tag),
    .mo_set     (mo_set),
    .mo_type    (mo_type),
    .mo_bank    (mo_bank),
    .mo_core    (mo_core),
    .mo_desc    (mo_desc),
    .mi_req     (mi_req),
    .mi_gnt     (mi_gnt),
    .mi_recall  (mi_recall),
    .mi_return  (mi_return),
    .mi_valid   (mi_valid),
    .mi_tag     (mi_tag),
    .mi_set     (mi_set),
    .mi_type    (mi_type),
    .mi_core    (mi_core),
    .mi_desc    (mi_desc),
    .pool_count (pool_count)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("POOL FAIL %0t: %s", $time, text);
  endtask

  // ===========================================================================
  // Bank side
  // ===========================================================================

  int        grants [4];
  int        held_grants [4];
  int        arrived [4][$];
  int        departed [4][$];
  int        in_pool = 0;
  int        credits_out [4];
  int        returns [4];
  int        grant_cycle [4];
  int        send_cycle [4];
  int        cycle = 0;
  bit [11:0] serial = 12'd1;

  always @(posedge clk) begin
    cycle++;
    for (int b = 0; b < 4; b++) begin
      if (!rst && mo_gnt[b]) begin
        grants[b]++;
        held_grants[b]++;
        grant_cycle[b] = cycle;
      end
      if (!rst && mi_return[b]) begin
        returns[b]++;
        credits_out[b]--;
        if (credits_out[b] < 0) begin
          fail($sformatf("bank %0d got back a credit it had not given", b));
        end
      end
      if (!rst && mi_valid[b]) begin
        int id;
        id = int'(mi_desc[12*b +: 12]);
        departed[b].push_back(id);
        send_cycle[b] = cycle;
        in_pool--;
        credits_out[b]--;
        if (arrived[b].size() == 0) begin
          fail($sformatf("entry %0d sent to bank %0d, which the pool held nothing for", id, b));
        end else if (arrived[b][0] != id) begin
          fail($sformatf("entry %0d sent to bank %0d ahead of older entry %0d", id, b, arrived[b][0]));
          void'(arrived[b].pop_front());
        end else begin
          void'(arrived[b].pop_front());
        end
        if (mi_core[5*b +: 5] != 5'(id % 32) || mi_tag[32*b +: 32] != 32'(id)) begin
          fail($sformatf("entry %0d arrived at bank %0d with wrong fields", id, b));
        end
      end
    end
  end

  // The core table asks for a place for bank b on one of its eight ports
  task automatic request_on(input int port, input int b);
    place_req[port]          = 1'b1;
    place_bank[2*port +: 2]  = 2'(b);
  endtask

  task automatic request(input int b);
    @(negedge clk);
    request_on(0, b);
    @(negedge clk);
    place_req = 8'd0;
  endtask

  // Bank b sends an entry for bank target on a grant it holds
  task automatic send(input int b, input int target, output int id);
    if (held_grants[b] == 0) begin
      fail($sformatf("bank %0d sends without a grant", b));
    end
    held_grants[b]--;
    id = int'(serial);
    serial++;
    @(negedge clk);
    mo_valid[b]          = 1'b1;
    mo_bank[2*b +: 2]    = 2'(target);
    mo_desc[12*b +: 12]  = 12'(id);
    mo_core[5*b +: 5]    = 5'(id % 32);
    mo_tag[32*b +: 32]   = 32'(id);
    arrived[target].push_back(id);
    in_pool++;
    @(negedge clk);
    mo_valid[b] = 1'b0;
  endtask

  // A bank never has more than two slot credits out
  task automatic credit(input int b);
    if (credits_out[b] >= 2) begin
      fail($sformatf("bench: bank %0d would give a third credit", b));
    end
    credits_out[b]++;
    @(negedge clk);
    mi_gnt[b] = 1'b1;
    @(negedge clk);
    mi_gnt[b] = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Asks for a place and sends on its grant; fails when none comes
  task automatic move_out(input int b, input int target);
    int earlier;
    int id;
    earlier = grants[b];
    request(b);
    wait_cycles(6);
    if (grants[b] != earlier + 1) begin
      fail($sformatf("bank %0d asked once and got %0d grants", b, grants[b] - earlier));
    end else begin
      send(b, target, id);
    end
  endtask

  task automatic expect_count(input int value, input string step);
    wait_cycles(4);
    if (pool_count != 4'(value)) fail($sformatf("%s: POOL %0d, expected %0d", step, pool_count, value));
    if (in_pool != value) fail($sformatf("%s: %0d entries held, expected %0d", step, in_pool, value));
  endtask

  // Every bank takes what the pool holds for it
  task automatic drain();
    int waited;
    waited = 0;
    while (in_pool != 0 && waited < 400) begin
      for (int b = 0; b < 4; b++) begin
        if (arrived[b].size() > credits_out[b] && credits_out[b] < 2) begin
          credit(b);
        end
      end
      wait_cycles(2);
      waited++;
    end
  endtask

  task automatic restart();
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(3);
    rst = 1'b0;
    for (int b = 0; b < 4; b++) begin
      held_grants[b] = 0;
      grants[b]      = 0;
      credits_out[b] = 0;
      returns[b]     = 0;
      arrived[b].delete();
      departed[b].delete();
    end
    in_pool = 0;
    wait_cycles(2);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Each request is one grant, and at most three grants of a bank wait for
  // their entries. Requests on several ports in one cycle all count.
  task automatic test_counted();
    int id;
    restart();
    @(negedge clk);
    request_on(0, 0);
    request_on(3, 0);
    request_on(5, 0);
    request_on(6, 0);
    @(negedge clk);
    place_req = 8'd0;
    wait_cycles(6);
    if (grants[0] != 3) fail($sformatf("four requests of bank 0 gave %0d grants with no entry sent", grants[0]));
    send(0, 1, id);
    wait_cycles(4);
    if (grants[0] != 4) fail($sformatf("the fourth request of bank 0 was not granted after an entry came: %0d grants", grants[0]));
    send(0, 1, id);
    expect_count(2, "two entries sent");
    if (mi_req[1] !== 1'b1) fail("mi_req low with entries for bank 1 and no credit");
    credit(1);
    wait_cycles(4);
    if (departed[1].size() != 1) fail($sformatf("one credit of bank 1 took %0d entries", departed[1].size()));
    if (mi_req[1] !== 1'b1) fail("mi_req low with one entry for bank 1 beyond its credits");
    credit(1);
    wait_cycles(4);
    if (departed[1].size() != 2) fail($sformatf("two credits of bank 1 took %0d entries", departed[1].size()));
    if (mi_req[1] !== 1'b0) fail("mi_req high with nothing held for bank 1");
    send(0, 2, id);
    expect_count(1, "third entry held");
    drain();
    expect_count(0, "counted grants drained");

    // Four banks asking in the same cycle are all granted in that cycle
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      request_on(2 * b, b);
    end
    @(negedge clk);
    place_req = 8'd0;
    wait_cycles(4);
    for (int b = 0; b < 4; b++) begin
      if (grants[b] != (b == 0 ? 5 : 1)) fail($sformatf("bank %0d: %0d grants after one request of each bank", b, grants[b]));
      if (b > 0 && grant_cycle[b] != grant_cycle[0]) fail($sformatf("bank %0d granted in cycle %0d, bank 0 in %0d", b, grant_cycle[b], grant_cycle[0]));
    end
  endtask

  // A credit given while nothing waits is used by the next entry, which goes
  // straight on in the cycle after it arrives. A recall gives an unused credit
  // back, and a credit that a held entry needs is never given back.
  task automatic test_credits();
    int id;
    int arrive;
    restart();
    credit(2);
    wait_cycles(4);
    request(3);
    wait_cycles(6);
    send(3, 2, id);
    arrive = cycle;
    wait_cycles(4);
    if (departed[2].size() != 1) fail("a standing credit of bank 2 was not used");
    else if (send_cycle[2] != arrive + 2) fail($sformatf("entry for a bank with a credit sent %0d cycles after mo_valid, expected 2", send_cycle[2] - arrive));
    expect_count(0, "credit used later");

    // Recall of an unused credit
    credit(2);
    credit(2);
    wait_cycles(4);
    @(negedge clk);
    mi_recall[2] = 1'b1;
    @(negedge clk);
    mi_recall[2] = 1'b0;
    wait_cycles(4);
    if (returns[2] != 1 || credits_out[2] != 1) fail($sformatf("one recall: %0d credits returned, %0d left", returns[2], credits_out[2]));

    // No credit comes back while an entry waits for it
    request(3);
    wait_cycles(6);
    request(1);
    wait_cycles(6);
    send(3, 2, id);
    send(1, 2, id);
    wait_cycles(6);
    @(negedge clk);
    mi_recall[2] = 1'b1;
    wait_cycles(6);
    mi_recall[2] = 1'b0;
    if (returns[2] != 1) fail("a credit was returned while an entry for its bank waited");
    drain();
    expect_count(0, "recall test drained");
  endtask

  // With the shared places full, a bank with entries waiting for it sends its
  // own entry out by exchange. The first entry sent to that bank closes the
  // exchange, and the entry in the exchange place takes over its place, so
  // no shared place is freed for another bank.
  task automatic test_exchange();
    int id;
    int earlier;
    restart();
    for (int k = 0; k < 8; k++) begin
      move_out(k % 2 == 0 ? 0 : 2, 1);
    end
    expect_count(8, "shared places full");
    move_out(1, 2);
    expect_count(9, "exchange entry held");
    credit(1);
    expect_count(8, "exchange closed");
    earlier = grants[3];
    request(3);
    wait_cycles(20);
    if (grants[3] != earlier) fail("a shared place was granted while the exchange entry held it");
    credit(2);
    wait_cycles(8);
    if (grants[3] != earlier + 1) fail("the place freed by the exchange entry was not granted");
    send(3, 0, id);
    drain();
    expect_count(0, "exchange test drained");
  endtask

  // Two full banks, each holding entries for the other in the pool, and two
  // banks with room that ask for places
  task automatic test_full_pair();
    int id;
    int earlier;
    int room_grants;
    restart();
    for (int k = 0; k < 6; k++) begin
      move_out(k % 2 == 0 ? 2 : 3, 0);
    end
    move_out(2, 1);
    move_out(3, 1);
    expect_count(8, "shared places full");

    // Banks 0 and 1 exchange with each other, and each frees one slot
    move_out(0, 1);
    move_out(1, 0);
    expect_count(10, "two exchanges open");
    credit(0);
    credit(1);
    expect_count(8, "both exchanges closed");

    // Banks 2 and 3 must not take the places that the exchanges left
    room_grants = grants[2] + grants[3];
    request(2);
    request(3);
    wait_cycles(20);
    if (grants[2] + grants[3] != room_grants) fail("banks with room took places from the exchange entries");

    // The full banks go on exchanging until the pool is drained
    for (int round = 0; round < 12; round++) begin
      for (int b = 0; b < 2; b++) begin
        if (arrived[b].size() > credits_out[b]) begin
          earlier = grants[b];
          request(b);
          wait_cycles(8);
          if (grants[b] == earlier) begin
            fail($sformatf("round %0d: full bank %0d got no exchange while the pool held %0d entries for it", round, b, arrived[b].size()));
          end else begin
            send(b, 2, id);
          end
          credit(b);
        end
      end
    end
    wait_cycles(10);
    if (arrived[0].size() != 0 || arrived[1].size() != 0) fail("entries for the full banks are left in the pool");

    // Banks 2 and 3 are served as places come free, and the rest drains
    for (int waited = 0; waited < 100; waited++) begin
      if (held_grants[2] != 0) send(2, 3, id);
      if (held_grants[3] != 0) send(3, 2, id);
      wait_cycles(2);
    end
    if (grants[2] + grants[3] != room_grants + 2) fail("the requests of banks 2 and 3 were not answered");
    drain();
    expect_count(0, "full pair drained");
  endtask

  function automatic string listed(input int entries [$]);
    string text;
    text = "";
    foreach (entries[k]) text = {text, (k == 0) ? "" : " ", $sformatf("%0d", entries[k])};
    return text;
  endfunction

  // Full bank 1 is granted an exchange (mo_gnt) for its head X while the
  // pool holds E1 then E2 of one flow for it. A freed slot is an mi_gnt
  // credit, which names no slot, and X arrives on mo_valid. The credit of
  // another slot comes while the grant travels, so E1 must take it and E2
  // the credit of the slot that X left.
  task automatic test_exchange_race(input int credit_delay);
    localparam int ARRIVAL = 5;
    int first_entry;
    int second_entry;
    int outgoing;
    int earlier;
    int waited;
    int granted_at;
    int credit_at;
    int arrival_at;
    int second_credit_at;
    restart();

    first_entry = int'(serial);
    move_out(0, 1);
    second_entry = int'(serial);
    move_out(0, 1);
    for (int k = 0; k < 6; k++) begin
      move_out(k % 2 == 0 ? 0 : 2, 3);
    end
    expect_count(8, "race: shared places full");

    earlier = grants[1];
    request(1);
    waited = 0;
    while (grants[1] == earlier && waited < 10) begin
      wait_cycles(1);
      waited++;
    end
    if (grants[1] == earlier) begin
      fail("race: bank 1 got no exchange while the pool held two entries for it");
      return;
    end
    granted_at = grant_cycle[1];
    if (dut.exchange_open[1] !== 1'b1) fail("race: the grant to bank 1 is not an exchange");

    // Credit of another slot, then the exchange entry
    wait_cycles(credit_delay);
    credit_at = cycle + 1;
    credit(1);
    wait_cycles(ARRIVAL - credit_delay - 2);
    arrival_at = cycle + 1;
    send(1, 2, outgoing);
    wait_cycles(4);
    if (departed[1].size() != 1 || departed[1][0] != first_entry) begin
      fail($sformatf("race %0d: after the first credit bank 1 took (%s), expected E1 (%0d) alone", credit_delay, listed(departed[1]), first_entry));
    end

    // Credit of the slot that X left
    second_credit_at = cycle + 1;
    credit(1);
    wait_cycles(4);
    if (departed[1].size() != 2 || departed[1][0] != first_entry || departed[1][1] != second_entry) begin
      fail($sformatf("race %0d: bank 1 took (%s), expected E1 then E2 (%0d %0d)", credit_delay, listed(departed[1]), first_entry, second_entry));
    end
    if (arrived[1].size() != 0) fail($sformatf("race %0d: %0d entries for bank 1 left in the pool", credit_delay, arrived[1].size()));
    if (credits_out[1] != 0) fail($sformatf("race %0d: %0d credits of bank 1 unused", credit_delay, credits_out[1]));
    $display("POOL race %0d: E1 %0d, E2 %0d, exchange grant in cycle %0d, other credit %0d, X arrives %0d, its credit %0d, bank 1 took (%s)",
             credit_delay, first_entry, second_entry, granted_at, credit_at, arrival_at, second_credit_at, listed(departed[1]));

    drain();
    expect_count(0, "race drained");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    wait_cycles(4);
    rst = 1'b0;
    $display("POOL step counted grants");
    test_counted();
    $display("POOL step credits, recall and pass-through");
    test_credits();
    $display("POOL step exchange closing");
    test_exchange();
    $display("POOL step two full banks");
    test_full_pair();
    $display("POOL step slot credit racing an exchange grant");
    for (int delay = 0; delay < 4; delay++) begin
      test_exchange_race(delay);
    end
    if (errors == 0) begin
      $display("POOL PASS");
    end else begin
      $display("POOL FAIL %0d errors", errors);
      $error("POOL FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("POOL FAIL watchdog");
    $error("POOL FAIL");
    $finish;
  end

endmodule
