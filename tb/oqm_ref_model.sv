// ============================================================================
// oqm_ref_model.sv  reference model of flow order, responses and counters
// ============================================================================

`timescale 1ns/1ps

package oqm_ref_pkg;

  localparam int CORES     = 32;
  localparam int CLUSTERS  = 8;
  localparam int BANKS     = 4;
  localparam int INDICES   = 4096;

  localparam int ORDERED   = 0;
  localparam int ATOMIC    = 1;
  localparam int UNTAGGED  = 2;

  // entry states
  localparam int QUEUED    = 0;
  localparam int HELD      = 1;
  localparam int FINISHED  = 2;
  localparam int RELEASED  = 3;
  localparam int LOST      = 4;

  // owed responses
  localparam int OWE_NONE  = 0;
  localparam int OWE_HEAD  = 1;
  localparam int OWE_ONCE  = 2;
  localparam int OWE_MOVE  = 3;

  // ancestor checks
  localparam int AT_HEAD   = 0;
  localparam int AT_LEAVE  = 1;
  localparam int AT_EGRESS = 2;

  // counters kept with history
  localparam int C_ADDED    = 0;
  localparam int C_RELEASED = 1;
  localparam int C_SWITCHES = 2;
  localparam int C_IDLE     = 3;
  localparam int C_SWITCH   = 4;
  localparam int C_TYPE     = 5;
  localparam int C_OPCODE   = 6;
  localparam int C_FLIGHT   = 7;
  localparam int HISTORY    = 1024;

  // Counters of core requests may be incremented this many cycles after
  // the request's port event; ADDED and RELEASED count at the transfer.
  localparam int COUNT_LAG  = 16;
  localparam int STATUS_LAG = 32;

  // ------------------------------------------------------------------------
  // Tag hash
  // ------------------------------------------------------------------------

  function automatic bit [9:0] tag_hash(input bit [31:0] tag);
    return tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'b0, tag[31:30]};
  endfunction

  function automatic int tag_bank(input bit [31:0] tag);
    bit [9:0] h;
    h = tag_hash(tag);
    return int'(h[1:0]);
  endfunction

  function automatic int tag_set(input bit [31:0] tag);
    bit [9:0] h;
    h = tag_hash(tag);
    return int'(h[9:2]);
  endfunction

  // Random tag whose hash lands on the given bank and set
  function automatic bit [31:0] tag_aimed(input int bank, input int set, input bit [31:0] seed);
    bit [31:0] tag;
    bit [9:0]  want;
    tag = seed;
    want = {set[7:0], bank[1:0]};
    tag[9:0] = want ^ tag[19:10] ^ tag[29:20] ^ {8'b0, tag[31:30]};
    return tag;
  endfunction

  function automatic bit is_tagged(input int kind);
    return kind == ORDERED || kind == ATOMIC;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class oqm_ref_model;

    int          entries_per_bank;
    bit          trace;
    int          errors;
    string       first_error;
    longint      now;

    // entries
    int          entry_count;
    bit [77:0]   e_desc[$];
    int          e_core[$];
    bit [31:0]   e_tag[$];
    int          e_type[$];
    int          e_state[$];
    int          e_mid[$];
    int          e_bank[$];
    int          e_bank_next[$];
    longint      e_accepted[$];
    longint      e_taken[$];
    longint      e_done_request[$];
    longint      e_done_applied[$];
    bit          e_done_held[$];
    bit          e_held_certain[$];
    int          e_owe[$];
    int          e_switch_old[$];
    int          e_switch_type[$];
    longint      e_response[$];
    longint      e_shown[$];
    longint      e_egress[$];
    int          e_index[$];
    int          e_switches[$];

    // flow memberships
    int          m_eid[$];
    bit [31:0]   m_tag[$];
    bit          m_move[$];
    int          m_source[$];
    longint      m_join_low[$];
    longint      m_join_high[$];
    longint      m_leave_enable[$];
    bit          m_leave_by_done[$];
    longint      m_left[$];
    int          m_pred[$];
    int          m_visit[$];
    int          edge_from[$];
    int          edge_next[$];
    int          visit_stamp;
    int          flow_live[bit [31:0]][$];
    int          last_wa_member[bit [31:0]];

    // cores: the entry each holds, and work-adds that wait for it to be free
    int          core_entry[CORES];
    int          core_waiting[CORES][$];
    longint      e_owned[$];

    // input queue as seen from the ports
    int          pending_wa[$];
    int          first_after_reset;

    // occupancy upper bound per bank, and indices in use
    int          bank_upper[BANKS];
    int          indices_used;

    // descriptor index bookkeeping
    longint      index_free_edge[INDICES];
    int          index_owner[INDICES];

    // counters since reset; history ring for control reads
    longint      total[8];
    longint      history[8][HISTORY];
    longint      clear_low[8];
    longint      clear_high[8];
    bit          reset_seen;

    // ------------------------------------------------------------------------

    function new(int epb);
      entries_per_bank = epb;
      trace = 0;
      errors = 0;
      first_error = "";
      now = 0;
      entry_count = 0;
      visit_stamp = 0;
      reset_seen = 0;
      clear_all(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      $error("edge %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Reset: every entry, flow and counter of the clk domain is lost
    // ------------------------------------------------------------------------

    function void clear_all(longint at_edge);
      for (int i = 0; i < entry_count; i++) begin
        if (e_state[i] != RELEASED)
          e_state[i] = LOST;
        e_owe[i] = OWE_NONE;
      end
      for (int m = 0; m < m_eid.size(); m++)
        if (m_left[m] < 0)
          m_left[m] = at_edge;
      flow_live.delete();
      last_wa_member.delete();
      pending_wa.delete();
      for (int c = 0; c < CORES; c++) begin
        core_entry[c] = -1;
        core_waiting[c].delete();
      end
      for (int b = 0; b < BANKS; b++)
        bank_upper[b] = 0;
      indices_used = 0;
      for (int i = 0; i < INDICES; i++) begin
        index_free_edge[i] = -1;
        index_owner[i] = -1;
      end
      for (int k = 0; k < 8; k++) begin
        total[k] = 0;
        clear_low[k] = 0;
        clear_high[k] = 0;
        for (int h = 0; h < HISTORY; h++)
          history[k][h] = 0;
      end
      first_after_reset = entry_count;
    endfunction

    function void reset_domain(longint at_edge);
      now = at_edge;
      reset_seen = 1;
      clear_all(at_edge);
    endfunction

    // ------------------------------------------------------------------------
    // Memberships and their order graph
    // ------------------------------------------------------------------------

    function int new_member(int eid, bit [31:0] tag, bit move, int source, longint edge_at);
      int mid;
      mid = m_eid.size();
      m_eid.push_back(eid);
      m_tag.push_back(tag);
      m_move.push_back(move);
      m_source.push_back(source);
      m_join_low.push_back(edge_at);
      m_join_high.push_back(-1);
      m_leave_enable.push_back(-1);
      m_leave_by_done.push_back(0);
      m_left.push_back(-1);
      m_pred.push_back(-1);
      m_visit.push_back(0);
      return mid;
    endfunction

    function void add_edge(int from, int to);
      int id;
      if (from == to)
        return;
      id = edge_from.size();
      edge_from.push_back(from);
      edge_next.push_back(m_pred[to]);
      m_pred[to] = id;
    endfunction

    // Ancestors of a member, expanded through members not yet known to have left
    function void ancestors(int mid, ref int found[$]);
      int stack[$];
      int node;
      int id;
      int p;
      found.delete();
      visit_stamp++;
      m_visit[mid] = visit_stamp;
      stack.push_back(mid);
      while (stack.size() > 0) begin
        node = stack.pop_back();
        id = m_pred[node];
        while (id >= 0) begin
          p = edge_from[id];
          if (m_visit[p] != visit_stamp) begin
            m_visit[p] = visit_stamp;
            found.push_back(p);
            if (m_left[p] < 0)
              stack.push_back(p);
          end
          id = edge_next[id];
        end
      end
    endfunction

    function bit is_ancestor(int older, int younger);
      int found[$];
      ancestors(younger, found);
      return m_visit[older] == visit_stamp && older != younger;
    endfunction

    // Edges for a member that joins its tag's flow now
    function void link_new_member(int mid);
      bit [31:0] tag;
      int        live[$];
      int        y;
      int        sx;
      int        sy;
      tag = m_tag[mid];
      if (flow_live.exists(tag))
        live = flow_live[tag];

      // rule 2: work-adds of one tag in acceptance order
      if (!m_move[mid] && last_wa_member.exists(tag))
        add_edge(last_wa_member[tag], mid);

      // appended to the tail: members proven to have joined come first (rule 3)
      foreach (live[i]) begin
        y = live[i];
        if (m_join_high[y] >= 0 && m_join_high[y] <= m_join_low[mid])
          add_edge(y, mid);
      end

      // rule 4: members leaving one flow for this tag keep their order
      sx = m_source[mid];
      if (m_move[mid] && sx >= 0) begin
        foreach (live[i]) begin
          y = live[i];
          sy = m_source[y];
          if (!m_move[y] || sy < 0 || m_tag[sy] != m_tag[sx])
            continue;
          if ((m_left[sy] >= 0 && m_left[sy] <= m_join_low[mid]) || is_ancestor(sy, sx))
            add_edge(y, mid);
          else if (is_ancestor(sx, sy))
            add_edge(mid, y);
        end
      end

      if (!m_move[mid])
        last_wa_member[tag] = mid;
      flow_live[tag].push_back(mid);
    endfunction

    function void member_left(int mid, longint edge_at);
      bit [31:0] tag;
      if (m_left[mid] >= 0)
        return;
      m_left[mid] = edge_at;
      if (m_join_high[mid] < 0 || m_join_high[mid] > edge_at)
        m_join_high[mid] = edge_at;
      tag = m_tag[mid];
      if (flow_live.exists(tag)) begin
        for (int i = 0; i < flow_live[tag].size(); i++)
          if (flow_live[tag][i] == mid) begin
            flow_live[tag].delete(i);
            break;
          end
        if (flow_live[tag].size() == 0)
          flow_live.delete(tag);
      end
    endfunction

    function void joined_by(int mid, longint edge_at);
      if (m_join_high[mid] < 0 || m_join_high[mid] > edge_at)
        m_join_high[mid] = edge_at;
    endfunction

    function void enable_leave(int mid, longint edge_at, bit by_done);
      if (mid >= 0 && m_leave_enable[mid] < 0) begin
        m_leave_enable[mid] = edge_at;
        m_leave_by_done[mid] = by_done;
      end
    endfunction

    // Every member ahead of mid must have been able to leave before edge_at
    function void check_ahead(int mid, longint edge_at, int kind);
      int    found[$];
      int    p;
      int    ep;
      string what;
      case (kind)
        AT_HEAD:  what = "reported head";
        AT_LEAVE: what = "left its flow";
        default:  what = "released";
      endcase
      ancestors(mid, found);
      foreach (found[i]) begin
        p = found[i];
        ep = m_eid[p];
        if (m_leave_enable[p] < 0 || m_leave_enable[p] >= edge_at) begin
          fail($sformatf("order (3.7): entry %0d of tag %08h %s while entry %0d ahead of it had no DONE or SWITCH yet",
                         m_eid[mid], m_tag[mid], what, ep));
          return;
        end
        if (kind == AT_EGRESS && m_leave_by_done[p] && m_left[p] < 0) begin
          fail($sformatf("order (3.7): entry %0d of tag %08h released before entry %0d, which is ahead of it and done",
                         m_eid[mid], m_tag[mid], ep));
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count(int which, int delta);
      total[which] += delta;
    endfunction

    function void record_history(longint edge_at);
      int slot;
      slot = int'(edge_at % HISTORY);
      for (int k = 0; k < 8; k++)
        history[k][slot] = total[k];
    endfunction

    function longint total_at(int which, longint edge_at);
      if (edge_at > now)
        edge_at = now;
      if (edge_at < 0 || now - edge_at >= HISTORY - 1)
        return -1;
      return history[which][int'(edge_at % HISTORY)];
    endfunction

    // CONTROL clear performed somewhere between two edges
    function void note_clear(longint request_edge, longint ack_edge);
      for (int k = 0; k < 7; k++) begin
        clear_low[k] = total_at(k, request_edge - 1 - COUNT_LAG);
        clear_high[k] = total_at(k, ack_edge);
        if (clear_low[k] < 0)
          clear_low[k] = 0;
        if (clear_high[k] < 0)
          clear_high[k] = total[k];
      end
    endfunction

    // Bounds on a counter read performed between two edges
    function void counter_bounds(int which, longint request_edge, longint ack_edge,
                                 output longint low, output longint high);
      longint a;
      longint b;
      if (which == C_FLIGHT) begin
        low = 64'h7fffffffffffffff;
        high = -1;
        for (longint e = request_edge - STATUS_LAG; e <= ack_edge; e++) begin
          a = total_at(which, e);
          if (a < 0)
            continue;
          if (a < low)
            low = a;
          if (a > high)
            high = a;
        end
        if (high < 0) begin
          low = total[which];
          high = total[which];
        end
        return;
      end
      if (which == C_ADDED || which == C_RELEASED)
        a = total_at(which, request_edge);
      else
        a = total_at(which, request_edge - COUNT_LAG);
      b = total_at(which, ack_edge);
      if (a < 0)
        a = 0;
      if (b < 0)
        b = total[which];
      low = a - clear_high[which];
      high = b - clear_low[which];
      if (low < 0)
        low = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Taking work-adds from the input queue
    // ------------------------------------------------------------------------

    function void take(int eid, longint edge_at);
      int front;
      while (pending_wa.size() > 0) begin
        front = pending_wa.pop_front();
        e_taken[front] = edge_at;
        if (trace)
          $display("%0d taken entry %0d core %0d", edge_at, front, e_core[front]);
        if (e_owned[front] < 0)
          fail($sformatf("work-add (3.2): entry %0d taken from the queue while core %0d was not free",
                         front, e_core[front]));
        if (front == eid)
          break;
      end
    endfunction

    // A core free of its entry and its responses takes the next work-add
    function void attach_waiting(int c, longint edge_at);
      int eid;
      if (core_entry[c] >= 0 || core_waiting[c].size() == 0)
        return;
      eid = core_waiting[c].pop_front();
      core_entry[c] = eid;
      e_owned[eid] = edge_at;
      if (e_state[eid] == QUEUED)
        e_state[eid] = HELD;
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function int next_eid();
      return entry_count;
    endfunction

    function int on_wa(bit [127:0] word, longint edge_at);
      int        eid;
      int        kind;
      bit [31:0] tag;
      int        mid;
      now = edge_at;
      eid = entry_count;
      entry_count++;
      tag = word[109:78];
      kind = int'(word[111:110]);
      if (kind == 3) begin
        count(C_TYPE, 1);
        kind = UNTAGGED;
      end
      if (word[19:0] != eid[19:0])
        fail($sformatf("bench: work-add descriptor %0h does not carry entry %0d", word[77:0], eid));
      e_desc.push_back(word[77:0]);
      e_core.push_back(int'(word[116:112]));
      e_tag.push_back(tag);
      e_type.push_back(kind);
      e_state.push_back(QUEUED);
      e_mid.push_back(-1);
      e_bank.push_back(tag_bank(tag));
      e_bank_next.push_back(-1);
      e_accepted.push_back(edge_at);
      e_taken.push_back(-1);
      e_done_request.push_back(-1);
      e_done_applied.push_back(-1);
      e_done_held.push_back(0);
      e_held_certain.push_back(0);
      e_owe.push_back(kind == ATOMIC ? OWE_HEAD : OWE_NONE);
      e_switch_old.push_back(-1);
      e_switch_type.push_back(-1);
      e_response.push_back(-1);
      e_shown.push_back(-1);
      e_egress.push_back(-1);
      e_index.push_back(-1);
      e_switches.push_back(0);
      e_owned.push_back(-1);
      count(C_ADDED, 1);
      count(C_FLIGHT, 1);
      bank_upper[tag_bank(tag)]++;
      indices_used++;
      if (is_tagged(kind)) begin
        mid = new_member(eid, tag, 0, -1, edge_at);
        e_mid[eid] = mid;
        link_new_member(mid);
      end
      pending_wa.push_back(eid);
      if (trace)
        $display("%0d wa entry %0d core %0d tag %08h type %0d", edge_at, eid, e_core[eid], tag, kind);

      // the entry belongs to a free core from the transfer, else once it is free
      core_waiting[e_core[eid]].push_back(eid);
      attach_waiting(e_core[eid], edge_at);

      // the queue holds two words, so the third newest has been taken
      if (pending_wa.size() > 2)
        take(pending_wa[pending_wa.size() - 3], edge_at);
      return eid;
    endfunction

    function void apply_done(int eid, longint edge_at);
      int c;
      c = e_core[eid];
      e_done_applied[eid] = edge_at;
      e_done_held[eid] = 0;
      e_state[eid] = FINISHED;
      enable_leave(e_mid[eid], edge_at, 1);
      if (core_entry[c] == eid) begin
        core_entry[c] = -1;
        attach_waiting(c, edge_at);
      end
    endfunction

    function void on_request(int cluster, bit [47:0] word, longint edge_at);
      int        op;
      int        c;
      int        x;
      int        kind;
      bit [31:0] tag;
      int        old_mid;
      int        new_mid;
      now = edge_at;
      op = int'(word[1:0]);
      c = cluster * 4 + int'(word[3:2]);
      kind = int'(word[5:4]);
      tag = word[37:6];
      if (op == 0 || op == 3) begin
        count(C_OPCODE, 1);
        return;
      end
      x = core_entry[c];
      if (trace)
        $display("%0d request core %0d op %0d entry %0d type %0d tag %08h", edge_at, c, op, x, kind, tag);
      if (x < 0 || e_done_held[x]) begin
        count(C_IDLE, 1);
        return;
      end

      // DONE
      if (op == 1) begin
        e_done_request[x] = edge_at;
        if (e_owe[x] != OWE_NONE) begin
          e_done_held[x] = 1;
          e_held_certain[x] = 1;
        end
        else
          apply_done(x, edge_at);
        return;
      end

      // SWITCH
      if (e_owe[x] != OWE_NONE) begin
        count(C_SWITCH, 1);
        return;
      end
      if (kind == 3) begin
        count(C_TYPE, 1);
        kind = UNTAGGED;
      end
      count(C_SWITCHES, 1);
      e_switches[x]++;
      if (is_tagged(e_type[x]) && is_tagged(kind) && tag == e_tag[x]) begin
        if (e_type[x] == ORDERED && kind == ATOMIC)
          e_owe[x] = OWE_HEAD;
        else
          e_owe[x] = OWE_ONCE;
        e_type[x] = kind;
        return;
      end
      old_mid = e_mid[x];
      enable_leave(old_mid, edge_at, 0);
      e_switch_old[x] = old_mid;
      e_switch_type[x] = kind;
      e_owe[x] = OWE_MOVE;
      e_type[x] = kind;
      e_tag[x] = tag;
      if (is_tagged(kind)) begin
        new_mid = new_member(x, tag, 1, old_mid, edge_at);
        e_mid[x] = new_mid;
        link_new_member(new_mid);
        e_bank_next[x] = tag_bank(tag);
        if (e_bank_next[x] != e_bank[x])
          bank_upper[e_bank_next[x]]++;
      end
      else begin
        e_mid[x] = -1;
        e_bank_next[x] = e_bank[x];
      end
    endfunction

    function void on_response(int cluster, int core_in, longint edge_at);
      int c;
      int x;
      int kind;
      now = edge_at;
      c = cluster * 4 + core_in;
      x = core_entry[c];
      if (trace)
        $display("%0d response core %0d entry %0d", edge_at, c, x);

      if (x < 0 || e_owe[x] == OWE_NONE) begin
        fail($sformatf("response (3.6): core %0d received a response it was not owed", c));
        return;
      end
      if (e_owe[x] == OWE_HEAD && e_taken[x] < 0)
        take(x, edge_at);
      kind = e_owe[x];
      e_owe[x] = OWE_NONE;
      e_response[x] = edge_at;
      case (kind)
        OWE_HEAD: begin
          if (e_mid[x] >= 0) begin
            check_ahead(e_mid[x], edge_at, AT_HEAD);
            joined_by(e_mid[x], edge_at);
          end
        end
        OWE_ONCE: begin
          if (e_mid[x] >= 0)
            joined_by(e_mid[x], edge_at);
        end
        OWE_MOVE: begin
          if (e_switch_old[x] >= 0) begin
            check_ahead(e_switch_old[x], edge_at, AT_LEAVE);
            member_left(e_switch_old[x], edge_at);
          end
          if (e_mid[x] >= 0) begin
            joined_by(e_mid[x], edge_at);
            if (e_switch_type[x] == ATOMIC)
              check_ahead(e_mid[x], edge_at, AT_HEAD);
          end
          if (e_bank_next[x] >= 0 && e_bank_next[x] != e_bank[x])
            bank_upper[e_bank[x]]--;
          if (e_bank_next[x] >= 0)
            e_bank[x] = e_bank_next[x];
          e_bank_next[x] = -1;
          e_switch_old[x] = -1;
        end
      endcase
      if (e_done_held[x])
        apply_done(x, edge_at);
    endfunction

    // eg_valid high with a word not shown before
    function void on_egress_shown(bit [95:0] word, longint edge_at);
      int  eid;
      int  index;
      int  core;
      bit  ordered;
      now = edge_at;
      eid = int'(word[19:0]);
      index = int'(word[89:78]);
      core = int'(word[94:90]);
      ordered = word[95];
      if (trace)
        $display("%0d egress entry %0d index %0d core %0d", edge_at, eid, index, core);
      if (eid >= entry_count || e_desc[eid] != word[77:0]) begin
        fail($sformatf("egress (2.3): descriptor %020h matches no entry added", word[77:0]));
        return;
      end
      if (e_state[eid] == LOST) begin
        fail($sformatf("egress (5.2): entry %0d was lost in a reset and must not be sent", eid));
        return;
      end
      if (e_shown[eid] >= 0) begin
        fail($sformatf("egress (3.4): entry %0d released twice", eid));
        return;
      end
      e_shown[eid] = edge_at;
      if (e_done_request[eid] < 0 || e_done_request[eid] >= edge_at) begin
        fail($sformatf("egress (3.4): entry %0d released without a DONE", eid));
        return;
      end
      if (e_held_certain[eid] && e_response[eid] < 0)
        fail($sformatf("egress (3.3): entry %0d released before the response that its held DONE waits for", eid));
      if (e_owe[eid] == OWE_MOVE)
        fail($sformatf("egress (3.5): entry %0d released while its move had not completed", eid));
      if (core != e_core[eid])
        fail($sformatf("egress (2.3): entry %0d core field %0d, expected %0d", eid, core, e_core[eid]));
      if (ordered != is_tagged(e_type[eid]))
        fail($sformatf("egress (2.3): entry %0d ordered bit %0b, expected %0b", eid, ordered, is_tagged(e_type[eid])));
      if (eid == first_after_reset && reset_seen && index != 0)
        fail($sformatf("egress (5.2): first entry after reset has index %0d, expected 0", index));
      if (index_owner[index] >= 0 && e_egress[index_owner[index]] < 0 && index_owner[index] != eid)
        fail($sformatf("egress (2.3): index %0d of entry %0d still belongs to entry %0d", index, eid, index_owner[index]));
      if (index_free_edge[index] >= 0 && e_taken[eid] >= 0 && e_taken[eid] < index_free_edge[index])
        fail($sformatf("egress (3.4): index %0d reissued to entry %0d before its previous holder left egress", index, eid));
      index_owner[index] = eid;
      e_index[eid] = index;
      if (e_taken[eid] < 0)
        take(eid, edge_at);
      if (e_mid[eid] >= 0) begin
        check_ahead(e_mid[eid], edge_at, AT_EGRESS);
        member_left(e_mid[eid], edge_at);
      end
      e_state[eid] = RELEASED;
      bank_upper[e_bank[eid]]--;
    endfunction

    function void on_egress_transfer(bit [95:0] word, longint edge_at);
      int eid;
      now = edge_at;
      eid = int'(word[19:0]);
      count(C_RELEASED, 1);
      count(C_FLIGHT, -1);
      if (eid < entry_count && e_desc[eid] == word[77:0]) begin
        e_egress[eid] = edge_at;
        index_free_edge[int'(word[89:78])] = edge_at;
        indices_used--;
      end
    endfunction

    // Once a cycle, after the port events
    function void tick(longint edge_at);
      now = edge_at;
      record_history(edge_at);
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the core models and the tests
    // ------------------------------------------------------------------------

    function bit held(int eid);
      return eid >= 0 && eid < entry_count && e_owned[eid] >= 0;
    endfunction

    function bit core_free(int c);
      return core_entry[c] < 0 && core_waiting[c].size() == 0;
    endfunction

    function bit owes(int eid);
      return e_owe[eid] != OWE_NONE;
    endfunction

    function int outstanding_done();
      int n;
      n = 0;
      for (int i = first_after_reset; i < entry_count; i++)
        if (e_state[i] == FINISHED)
          n++;
      return n;
    endfunction

    function int in_flight();
      return int'(total[C_FLIGHT]);
    endfunction

    function int bank_occupancy(int b);
      return bank_upper[b];
    endfunction

    // Nothing may remain owed or unreleased once traffic has drained
    function void final_check();
      for (int i = first_after_reset; i < entry_count; i++) begin
        if (e_state[i] == LOST || e_state[i] == RELEASED)
          continue;
        if (e_owe[i] != OWE_NONE)
          fail($sformatf("response (3.6): core %0d never received the response owed for entry %0d", e_core[i], i));
        if (e_state[i] == FINISHED || e_done_held[i])
          fail($sformatf("release (3.4): entry %0d of core %0d is done and was never released", i, e_core[i]));
      end
    endfunction

  endclass

endpackage
