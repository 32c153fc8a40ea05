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

  // release latency limit, and the wait after which a lone work-add counts as placed
  localparam int LATENCY_LIMIT = 12;
  localparam int PLACE_WAIT    = 16;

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
    longint      e_placed[$];
    bit          e_wa_clear[$];
    bit          e_latency_watch[$];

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
    int          unowned;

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

    // release latency of DONEs at the head
    longint      eg_low_edge;
    longint      done_bank_edge;
    int          done_bank_count[BANKS];
    int          latency_candidates[$];
    int          e_unordered[int][$];
    int          blocker_entry[int][$];
    int          blocker_member[int][$];
    int          latency_later[$];
    int          done_open[$];
    int          set_live[BANKS * 256];
    bit          tag_risk[bit [31:0]];
    int          group_risk[BANKS * 32];
    int          done_at_once;
    int          skip_placed;
    int          skip_head;
    int          skip_bank;
    int          skip_waiting;
    int          skip_ready;
    int          latency_count;
    int          latency_worst;
    int          latency_worst_eid;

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
      done_at_once = 0;
      skip_placed = 0;
      skip_head = 0;
      skip_bank = 0;
      skip_waiting = 0;
      skip_ready = 0;
      latency_count = 0;
      latency_worst = -1;
      latency_worst_eid = -1;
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
      unowned = 0;
      latency_candidates.delete();
      e_unordered.delete();
      done_open.delete();
      tag_risk.delete();
      for (int s = 0; s < BANKS * 256; s++)
        set_live[s] = 0;
      for (int g = 0; g < BANKS * 32; g++)
        group_risk[g] = 0;
      for (int b = 0; b < BANKS; b++)
        done_bank_count[b] = 0;
      eg_low_edge = -1;
      done_bank_edge = -1;
      for (int i = 0; i < entry_count; i++)
        e_latency_watch[i] = 0;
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
      if (!flow_live.exists(tag))
        flow_opened(tag);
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
        if (flow_live[tag].size() == 0) begin
          flow_live.delete(tag);
          flow_closed(tag);
        end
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
    // Overflow lists that may hold a flow
    // ------------------------------------------------------------------------
    //
    // The model's live flows cover the bank's at every edge, so no flow of a
    // group joins the overflow list before one of its sets holds five live
    // tags in the model. From then on every live tag of the group is taken as
    // possibly in the list, where its entries may wait behind other tags,
    // until its flow closes.

    function int set_of(bit [31:0] tag);
      return tag_bank(tag) * 256 + tag_set(tag);
    endfunction

    function void mark_risk(bit [31:0] tag);
      if (!tag_risk.exists(tag)) begin
        tag_risk[tag] = 1;
        group_risk[set_of(tag) / 8]++;
      end
    endfunction

    function void flow_opened(bit [31:0] tag);
      int s;
      s = set_of(tag);
      set_live[s]++;
      if (set_live[s] >= 5) begin
        foreach (flow_live[t])
          if (set_of(t) / 8 == s / 8)
            mark_risk(t);
        mark_risk(tag);
      end
      else if (group_risk[s / 8] > 0)
        mark_risk(tag);
    endfunction

    function void flow_closed(bit [31:0] tag);
      int s;
      s = set_of(tag);
      set_live[s]--;
      if (tag_risk.exists(tag)) begin
        tag_risk.delete(tag);
        group_risk[s / 8]--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Release latency
    // ------------------------------------------------------------------------

    // Placed in its flow, as proven by a response or by a lone work-add's wait
    function bit proven_placed(int eid, longint edge_at);
      if (e_placed[eid] >= 0 && e_placed[eid] < edge_at)
        return 1;
      return e_wa_clear[eid] && edge_at - e_accepted[eid] >= PLACE_WAIT;
    endfunction

    // Head: its group has no overflow risk, and every other live member of
    // its flow is noted unless proven to be behind it. A noted member counts
    // as behind it if it cannot have left the flow before the entry was
    // released (order rule 1).
    function bit proven_head(int eid);
      int        mid;
      bit [31:0] tag;
      int        live[$];
      mid = e_mid[eid];
      if (mid < 0)
        return 1;
      tag = m_tag[mid];
      if (group_risk[set_of(tag) / 8] > 0)
        return 0;
      if (flow_live.exists(tag))
        live = flow_live[tag];
      e_unordered.delete(eid);
      foreach (live[i])
        if (live[i] != mid && !is_ancestor(mid, live[i]))
          e_unordered[eid].push_back(live[i]);
      return 1;
    endfunction

    function bit head_confirmed(int eid, longint shown_edge);
      int y;
      if (!e_unordered.exists(eid))
        return 1;
      foreach (e_unordered[eid][i]) begin
        y = e_unordered[eid][i];
        if (m_leave_enable[y] >= 0 && m_leave_enable[y] < shown_edge)
          return 0;
      end
      return 1;
    endfunction

    // A done entry that may be waiting for release, or on egress, at edge_at.
    // Where the order graph leaves it open, the members that may be ahead of
    // it are noted, and it is proven blocked at the end of the run if one of
    // them was released before it (order rule 1).
    function bit may_wait(int judged, int eid, longint edge_at);
      int        found[$];
      int        live[$];
      int        p;
      int        mid;
      int        noted;
      if (e_egress[eid] >= 0 || e_state[eid] == LOST)
        return 0;
      if (e_shown[eid] >= 0 || e_mid[eid] < 0)
        return 1;
      mid = e_mid[eid];
      ancestors(mid, found);
      foreach (found[i]) begin
        p = found[i];
        if (m_left[p] < 0 && (m_leave_enable[p] < 0 || m_leave_enable[p] >= edge_at))
          return 0;
      end
      if (flow_live.exists(m_tag[mid]))
        live = flow_live[m_tag[mid]];
      noted = 0;
      foreach (live[i]) begin
        p = live[i];
        if (p == mid || is_ancestor(mid, p))
          continue;
        if (m_leave_enable[p] >= 0 && m_leave_enable[p] < edge_at)
          continue;
        blocker_entry[judged].push_back(eid);
        blocker_member[judged].push_back(p);
        noted++;
      end
      return noted == 0;
    endfunction

    function bit blocked_later(int judged);
      int  x;
      int  y;
      bit  blocked[int];
      if (!blocker_entry.exists(judged))
        return 1;
      foreach (blocker_entry[judged][i]) begin
        x = blocker_entry[judged][i];
        y = blocker_member[judged][i];
        if (!blocked.exists(x))
          blocked[x] = 0;
        if (m_left[y] >= 0 && m_left[y] == e_shown[m_eid[y]] && e_shown[x] >= 0 && m_left[y] < e_shown[x])
          blocked[x] = 1;
      end
      foreach (blocked[x])
        if (!blocked[x])
          return 0;
      return 1;
    endfunction

    function void note_done_bank(int eid, longint edge_at);
      if (done_bank_edge != edge_at) begin
        done_bank_edge = edge_at;
        for (int b = 0; b < BANKS; b++)
          done_bank_count[b] = 0;
      end
      done_bank_count[e_bank[eid]]++;
      if (e_bank_next[eid] >= 0 && e_bank_next[eid] != e_bank[eid])
        done_bank_count[e_bank_next[eid]]++;
    endfunction

    function void note_egress_ready(bit ready, longint edge_at);
      if (!ready)
        eg_low_edge = edge_at;
    endfunction

    // End of an edge: the candidates of this edge meet the other conditions
    function void judge_candidates(longint edge_at);
      int  eid;
      int  x;
      bit  shared;
      bit  waiting;
      int  keep[$];
      foreach (done_open[i])
        if (e_egress[done_open[i]] < 0 && e_state[done_open[i]] != LOST)
          keep.push_back(done_open[i]);
      done_open = keep;
      foreach (latency_candidates[i]) begin
        eid = latency_candidates[i];
        shared = done_bank_edge == edge_at && done_bank_count[e_bank[eid]] > 1;

        // entries on egress and UNTAGGED ones first, as they need no search
        waiting = 0;
        foreach (done_open[k]) begin
          x = done_open[k];
          if (x != eid && e_done_applied[x] < edge_at && (e_shown[x] >= 0 || e_mid[x] < 0))
            waiting = 1;
        end
        if (shared)
          skip_bank++;
        else if (waiting)
          skip_waiting++;
        else if (eg_low_edge >= edge_at)
          skip_ready++;
        else if (!proven_head(eid))
          skip_head++;
        else begin
          foreach (done_open[k]) begin
            x = done_open[k];
            if (!waiting && x != eid && e_done_applied[x] < edge_at && may_wait(eid, x, edge_at))
              waiting = 1;
          end
          if (waiting)
            skip_waiting++;
          else
            e_latency_watch[eid] = 1;
        end
        if (!e_latency_watch[eid])
          forget_candidate(eid);
      end
      latency_candidates.delete();
    endfunction

    function void forget_candidate(int eid);
      e_unordered.delete(eid);
      blocker_entry.delete(eid);
      blocker_member.delete(eid);
    endfunction

    function void judge_latency(int eid, int latency);
      latency_count++;
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_eid = eid;
      end
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency (3.9): entry %0d of bank %0d reached egress %0d cycles after its DONE at edge %0d, limit %0d",
                       eid, e_bank[eid], latency, e_done_request[eid], LATENCY_LIMIT));
    endfunction

    // Judged at once, or at the end of the run when another done entry was
    // only later proven blocked
    function void latency_shown(int eid, longint edge_at);
      if (!e_latency_watch[eid])
        return;
      e_latency_watch[eid] = 0;
      if (!head_confirmed(eid, edge_at))
        skip_head++;
      else if (eg_low_edge >= e_done_request[eid])
        skip_ready++;
      else if (blocker_entry.exists(eid))
        latency_later.push_back(eid);
      else
        judge_latency(eid, int'(edge_at - e_done_request[eid]));
      e_unordered.delete(eid);
    endfunction

    function void latency_report();
      int eid;
      foreach (latency_later[i]) begin
        eid = latency_later[i];
        if (blocked_later(eid))
          judge_latency(eid, int'(e_shown[eid] - e_done_request[eid]));
        else
          skip_waiting++;
      end
      latency_later.delete();
      $display("latency: %0d DONEs applied at once, %0d met every condition of section 3.9", done_at_once, latency_count);
      $display("latency: left out as not proven placed %0d, not proven head %0d, another DONE for the bank %0d, another release waiting %0d, eg_ready low %0d",
               skip_placed, skip_head, skip_bank, skip_waiting, skip_ready);
      if (latency_count == 0)
        $display("latency: no DONE met the conditions of section 3.9, so this run gives no latency figure");
      else begin
        $display("latency: worst %0d cycles (entry %0d, DONE at edge %0d), limit %0d",
                 latency_worst, latency_worst_eid, e_done_request[latency_worst_eid], LATENCY_LIMIT);
        $display("FIGURE release_latency_cycles %0d", latency_worst);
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
      unowned--;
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
      e_placed.push_back(-1);
      e_wa_clear.push_back(unowned == 0 && bank_upper[tag_bank(tag)] < entries_per_bank && indices_used < INDICES);
      e_latency_watch.push_back(0);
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
      unowned++;
      attach_waiting(e_core[eid], edge_at);
      if (e_owned[eid] != edge_at)
        e_wa_clear[eid] = 0;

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
      done_open.push_back(eid);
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
        note_done_bank(x, edge_at);
        if (e_owe[x] != OWE_NONE) begin
          e_done_held[x] = 1;
          e_held_certain[x] = 1;
        end
        else begin
          done_at_once++;
          if (!proven_placed(x, edge_at))
            skip_placed++;
          else
            latency_candidates.push_back(x);
          apply_done(x, edge_at);
        end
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
          if (e_placed[x] < 0)
            e_placed[x] = edge_at;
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
          e_placed[x] = edge_at;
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
      latency_shown(eid, edge_at);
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
      if (latency_candidates.size() > 0)
        judge_candidates(edge_at);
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
