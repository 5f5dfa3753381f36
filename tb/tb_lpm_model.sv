`timescale 1ns/1ps
// Reference tables, command log and result rules of the testbench
package tb_lpm_model;

  localparam int PIPES = 4;
  localparam int PIVOTS = 6;
  localparam int LAST = 32'h7fff_ffff;

  // opcodes
  localparam logic [3:0] OP_L1_WRITE = 4'd1;
  localparam logic [3:0] OP_BUCKET_WRITE = 4'd2;
  localparam logic [3:0] OP_INSTALL = 4'd3;
  localparam logic [3:0] OP_CLEAR = 4'd4;
  localparam logic [3:0] OP_BIST_START = 4'd5;
  localparam logic [3:0] OP_ENABLE = 4'd6;
  localparam logic [3:0] OP_READ = 4'd7;
  localparam logic [3:0] OP_POLL = 4'd8;
  localparam logic [3:0] OP_SET_SEQUENCE = 4'd9;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LAST_SEQ = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_BIST_MACRO = 8'h04;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h05;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h06;
  localparam logic [7:0] REG_RSP_COUNT = 8'h08;
  localparam logic [7:0] REG_DEEP_COUNT = 8'h0C;

  // version kinds
  localparam int KIND_L1 = 0;
  localparam int KIND_BUCKET = 1;
  localparam int KIND_CLEAR = 2;

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) begin
      $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    end
    if (failures == 25) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  // entries, pivots and buckets
  function automatic logic [15:0] route_entry(logic [11:0] hop);
    return {4'b0100, hop};
  endfunction

  function automatic logic [15:0] deep_entry(logic [2:0] bank, logic [7:0] row);
    return {5'b10000, bank, row};
  endfunction

  function automatic logic [39:0] pivot(logic [18:0] suffix, int length, logic [11:0] hop);
    logic [4:0] length_field;
    length_field = 5'(length);
    return {3'b000, hop, 1'b1, length_field, suffix};
  endfunction

  function automatic logic [255:0] bucket_of(logic [39:0] pivots[PIVOTS], logic [15:0] spare);
    logic [255:0] bucket;
    bucket = '0;
    for (int k = 0; k < PIVOTS; k++) begin
      bucket[40*k +: 40] = pivots[k];
    end
    bucket[255:240] = spare;
    return bucket;
  endfunction

  // Nested prefixes of one /13, with an invalid pivot, a length that can never
  // match and junk in the ignored bits, all of which the unit must skip.
  function automatic logic [255:0] standard_bucket(logic [11:0] base);
    logic [39:0] pivots[PIVOTS];
    pivots[0] = pivot(19'h00000, 0, base);
    pivots[0][39:37] = 3'b101;
    pivots[1] = pivot(19'h40000, 1, base + 12'd1);
    pivots[2] = pivot(19'h2D000, 8, base + 12'd2);
    pivots[3] = pivot(19'h2D0A5, 19, base + 12'd3);
    pivots[4] = pivot(19'h2D0A6, 19, base + 12'd4);
    pivots[4][24] = 1'b0;
    pivots[5] = pivot(19'h00000, 24, base + 12'd5);
    return bucket_of(pivots, 16'hBEEF);
  endfunction

  // suffixes that pick pivots 0, 1, 2, 3 and 2 again of the standard bucket
  function automatic logic [18:0] standard_suffix(int choice);
    case (choice % 5)
      0: return 19'h00001;
      1: return 19'h4F0F0;
      2: return 19'h2D123;
      3: return 19'h2D0A5;
      default: return 19'h2D0A6;
    endcase
  endfunction

  // Two valid pivots of equal length both match 0x3xxxx, and the lower one must win.
  function automatic logic [255:0] tie_bucket(logic [11:0] base);
    logic [39:0] pivots[PIVOTS];
    pivots[0] = pivot(19'h30000, 4, base);
    pivots[1] = pivot(19'h30000, 4, base + 12'd1);
    pivots[2] = pivot(19'h70000, 3, base + 12'd2);
    pivots[3] = pivot(19'h10000, 2, base + 12'd3);
    pivots[4] = pivot(19'h30000, 20, base + 12'd4);
    pivots[5] = pivot(19'h00000, 0, base + 12'd5);
    pivots[5][24] = 1'b0;
    return bucket_of(pivots, 16'h0000);
  endfunction

  // result as {miss, hop}
  function automatic logic [12:0] bucket_result(logic [255:0] bucket, logic [18:0] suffix);
    int best;
    logic [11:0] hop;
    best = -1;
    hop = '0;
    for (int k = 0; k < PIVOTS; k++) begin
      logic [39:0] entry;
      int length;
      logic [18:0] mask;
      entry = bucket[40*k +: 40];
      length = int'(entry[23:19]);
      mask = ~(19'h7FFFF >> length);
      if (entry[24] && length <= 19 && ((entry[18:0] ^ suffix) & mask) == 19'h0 && length > best) begin
        best = length;
        hop = entry[36:25];
      end
    end
    if (best < 0) begin
      return {1'b1, 12'h000};
    end
    return {1'b0, hop};
  endfunction

  function automatic logic [12:0] shallow_result(logic [15:0] entry);
    if (entry[14]) begin
      return {1'b0, entry[11:0]};
    end
    return {1'b1, 12'h000};
  endfunction

  // command log, indexed by issue order
  int command_opcode[$];
  real command_first_sent[$];
  real command_last_sent[$];
  real command_confirmed[$];
  bit command_abandoned[$];
  // known to have been stopped by a reset, so it changed no table
  bit command_lost[$];
  int enable_send_order[$];
  real enable_send_time[$];

  function automatic int new_command(logic [3:0] opcode);
    command_opcode.push_back(int'(opcode));
    command_first_sent.push_back(-1.0);
    command_last_sent.push_back(-1.0);
    command_confirmed.push_back(-1.0);
    command_abandoned.push_back(1'b0);
    command_lost.push_back(1'b0);
    return command_opcode.size() - 1;
  endfunction

  function automatic void note_sent(int order, real when);
    if (command_first_sent[order] < 0.0) begin
      command_first_sent[order] = when;
    end
    command_last_sent[order] = when;
    if (command_opcode[order] == int'(OP_ENABLE)) begin
      enable_send_order.push_back(order);
      enable_send_time.push_back(when);
    end
  endfunction

  // An ENABLE that came back dropped or cut enabled nothing.
  function automatic void note_enable_refused(int order);
    for (int i = enable_send_order.size() - 1; i >= 0; i--) begin
      if (enable_send_order[i] == order) begin
        enable_send_order.delete(i);
        enable_send_time.delete(i);
        return;
      end
    end
  endfunction

  function automatic void note_confirmed(int order, real when);
    if (command_confirmed[order] < 0.0) begin
      command_confirmed[order] = when;
    end
  endfunction

  function automatic bit possible(int order, real when);
    return command_first_sent[order] >= 0.0 && command_first_sent[order] < when;
  endfunction

  function automatic bit definite(int order, real when);
    return command_confirmed[order] >= 0.0 && command_confirmed[order] < when;
  endfunction

  // A lookup accepted at this time shows that an ENABLE sent since the
  // latest core reset has run, so every command ordered before the first
  // such ENABLE, and not skipped, has run too. The window opens 100 ns before
  // the reset for an ENABLE still on its way when the reset came.
  function automatic int enabled_floor(real accepted);
    real reset_time;
    int floor;
    reset_time = -1.0;
    foreach (core_reset_at[i]) begin
      if (core_reset_at[i] < accepted && core_reset_at[i] > reset_time) begin
        reset_time = core_reset_at[i];
      end
    end
    floor = -1;
    foreach (enable_send_time[i]) begin
      if (enable_send_time[i] > reset_time - 100.0 && enable_send_time[i] < accepted) begin
        if (floor < 0 || enable_send_order[i] < floor) begin
          floor = enable_send_order[i];
        end
      end
    end
    return floor;
  endfunction

  function automatic bit executed_before(int order, real accepted, int floor);
    return definite(order, accepted) || (order < floor && !command_abandoned[order]);
  endfunction

  // table versions
  int version_kind[$];
  int version_key[$];
  int version_order[$];
  logic [255:0] version_data[$];

  function automatic void add_version(int kind, int key, int order, logic [255:0] data);
    version_kind.push_back(kind);
    version_key.push_back(key);
    version_order.push_back(order);
    version_data.push_back(data);
  endfunction

  // all-pipe not-ready stretches and core resets, for CLEAR and BIST
  real gap_start[$];
  real gap_end[$];
  real core_reset_at[$];

  // A CLEAR or BIST START holds every pipe not ready from its start until the
  // next ENABLE. Before its completion is read back, we take it as done when
  // such a stretch began after it was last sent, with no core reset since.
  function automatic bit clear_done(int order, real when, int floor);
    real sent;
    if (executed_before(order, when, floor)) begin
      return 1'b1;
    end
    sent = command_last_sent[order];
    if (sent < 0.0 || sent >= when) begin
      return 1'b0;
    end
    foreach (core_reset_at[i]) begin
      if (core_reset_at[i] > sent && core_reset_at[i] < when) begin
        return 1'b0;
      end
    end
    foreach (gap_start[i]) begin
      if (gap_start[i] > sent && gap_end[i] <= when) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Lookups are allowed only after an ENABLE sent since the latest core reset
  // and ordered after every completed CLEAR or BIST START.
  function automatic bit enabled_at(real when, real reset_time);
    bit after_reset;
    after_reset = 1'b0;
    foreach (enable_send_time[i]) begin
      if (enable_send_time[i] > reset_time && enable_send_time[i] < when) begin
        after_reset = 1'b1;
      end
    end
    if (!after_reset) begin
      return 1'b0;
    end
    foreach (command_opcode[order]) begin
      if ((command_opcode[order] == int'(OP_CLEAR) || command_opcode[order] == int'(OP_BIST_START)) && definite(order, when)) begin
        bit enabled_later;
        enabled_later = 1'b0;
        foreach (enable_send_time[i]) begin
          if (enable_send_order[i] > order && enable_send_time[i] < when) begin
            enabled_later = 1'b1;
          end
        end
        if (!enabled_later) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // The lookup must match one pair of table versions allowed by the ordering
  // rules. Returns 1 on a match; version is the L1 version seen, or -2 when
  // several fit, and deep is 1 or 0, or -1 when both kinds fit.
  function automatic bit evaluate(logic [31:0] addr, real accepted, real presented, logic miss, logic [11:0] hop,
                                  output int version, output int deep, output string expected);
    int word;
    int history[$];
    int low;
    int high;
    bit matched;
    int floor;
    word = int'(addr[31:21]);
    floor = enabled_floor(accepted);
    version = -2;
    deep = -1;
    matched = 1'b0;
    expected = "";
    history.push_back(-1);
    foreach (version_kind[v]) begin
      if (((version_kind[v] == KIND_L1 && version_key[v] == word) || version_kind[v] == KIND_CLEAR)
          && !command_lost[version_order[v]]) begin
        history.push_back(v);
      end
    end

    // L1 versions that may be in place at acceptance
    low = 0;
    high = 0;
    for (int p = 1; p < history.size(); p++) begin
      int order;
      order = version_order[history[p]];
      if (version_kind[history[p]] == KIND_CLEAR) begin
        if (!clear_done(order, accepted, floor)) begin
          break;
        end
        low = p;
        high = p;
      end else begin
        if (!possible(order, accepted)) begin
          break;
        end
        high = p;
        if (executed_before(order, accepted, floor)) begin
          low = p;
        end
      end
    end
    if (low == 0) begin
      fail($sformatf("bench looked up %08h before its L1 entry was loaded", addr));
      return 1'b1;
    end

    for (int p = low; p <= high; p++) begin
      logic [63:0] data;
      logic [15:0] entry;
      logic [12:0] result;
      data = version_data[history[p]][63:0];
      entry = data[16*int'(addr[20:19]) +: 16];
      if (!entry[15]) begin
        result = shallow_result(entry);
        expected = {expected, $sformatf(" %s%03h", result[12] ? "miss/" : "", result[11:0])};
        if (result == {miss, hop}) begin
          matched = 1'b1;
          version = (version == -2 || version == history[p]) ? history[p] : -3;
          deep = (deep == -1 || deep == 0) ? 0 : 2;
        end
      end else begin
        int pointer;
        int bucket_history[$];
        int order_seen;
        int order_next;
        int bucket_low;
        int bucket_high;
        pointer = int'(entry[10:0]);
        order_seen = version_order[history[p]];
        order_next = (p + 1 < history.size()) ? version_order[history[p+1]] : LAST;
        bucket_history.push_back(-1);
        foreach (version_kind[v]) begin
          if (((version_kind[v] == KIND_BUCKET && version_key[v] == pointer) || version_kind[v] == KIND_CLEAR)
              && !command_lost[version_order[v]]) begin
            bucket_history.push_back(v);
          end
        end

        // Bucket writes ordered before the L1 version seen have landed, and
        // those ordered after the next L1 write to this word wait for the drain.
        bucket_low = 0;
        bucket_high = 0;
        for (int q = 1; q < bucket_history.size(); q++) begin
          int order;
          order = version_order[bucket_history[q]];
          if (version_kind[bucket_history[q]] == KIND_CLEAR) begin
            if (!clear_done(order, accepted, floor)) begin
              break;
            end
            bucket_low = q;
            bucket_high = q;
          end else begin
            if (order > order_next || !possible(order, presented)) begin
              break;
            end
            bucket_high = q;
            if (order <= order_seen || executed_before(order, accepted, floor)) begin
              bucket_low = q;
            end
          end
        end
        if (bucket_low == 0) begin
          fail($sformatf("bench looked up %08h through bucket %03h before it was loaded", addr, pointer));
          return 1'b1;
        end
        for (int q = bucket_low; q <= bucket_high; q++) begin
          result = bucket_result(version_data[bucket_history[q]], addr[18:0]);
          expected = {expected, $sformatf(" %s%03h", result[12] ? "miss/" : "", result[11:0])};
          if (result == {miss, hop}) begin
            matched = 1'b1;
            version = (version == -2 || version == history[p]) ? history[p] : -3;
            deep = (deep == -1 || deep == 1) ? 1 : 2;
          end
        end
      end
    end
    if (version == -3) begin
      version = -2;
    end
    if (deep == 2) begin
      deep = -1;
    end
    return matched;
  endfunction

  // Order of L1 versions seen: for each word and version, the first and last
  // acceptance cycle in which any pipe saw it.
  int seen_first[longint];
  int seen_last[longint];
  bit order_reported[int];

  function automatic void note_seen(logic [31:0] addr, int version, int cycle);
    int word;
    longint key;
    word = int'(addr[31:21]);
    key = (longint'(word) << 32) | longint'(version + 1);
    if (!seen_first.exists(key) || cycle < seen_first[key]) begin
      seen_first[key] = cycle;
    end
    if (!seen_last.exists(key) || cycle > seen_last[key]) begin
      seen_last[key] = cycle;
    end
    foreach (version_kind[v]) begin
      longint other;
      if (v == version || !((version_kind[v] == KIND_L1 && version_key[v] == word) || version_kind[v] == KIND_CLEAR)) begin
        continue;
      end
      other = (longint'(word) << 32) | longint'(v + 1);
      if (!seen_first.exists(other)) begin
        continue;
      end
      if ((v < version && seen_last[other] >= seen_first[key]) || (v > version && seen_last[key] >= seen_first[other])) begin
        if (!order_reported.exists(word)) begin
          order_reported[word] = 1'b1;
          fail($sformatf("L1 word %03h: older version %0d seen in cycle %0d, newer version %0d in cycle %0d",
                         word, (v < version) ? v : version, (v < version) ? seen_last[other] : seen_last[key],
                         (v < version) ? version : v, (v < version) ? seen_first[key] : seen_first[other]));
        end
      end
    end
  endfunction

  // offers and per-pipe figures, shared by the agents and the tests
  logic [31:0] offer_addr[PIPES][$];
  logic [11:0] offer_tag[PIPES][$];
  int next_tag[PIPES] = '{default: 0};
  bit offer_shuffle[PIPES] = '{default: 1'b0};
  int accepted[PIPES] = '{default: 0};
  int presented[PIPES] = '{default: 0};
  int deep_accepted[PIPES] = '{default: 0};
  int pending[PIPES] = '{default: 0};
  // The interface allows at most this many lookups of a pipe in flight, from acceptance to
  // result; each agent keeps the largest number it has seen.
  localparam int MAX_IN_FLIGHT = 32;
  int max_pending[PIPES] = '{default: 0};
  int last_latency[PIPES] = '{default: 0};
  int last_deep[PIPES] = '{default: -1};
  int checked[PIPES] = '{default: 0};
  int max_deep_latency = 0;
  int max_bank_wait = 0;

  // Deep results, for the latency check at the end of a run. A result whose
  // bank is not known (-1) may have used any bank.
  int deep_pipe[$];
  int deep_bank[$];
  bit deep_judged[$];
  int deep_accept[$];
  int deep_present[$];
  int deep_previous[$];
  real deep_time[$];

  function automatic void note_deep(int pipe, int bank, bit judged, int accept, int present, int previous, real when);
    deep_pipe.push_back(pipe);
    deep_bank.push_back(bank);
    deep_judged.push_back(judged);
    deep_accept.push_back(accept);
    deep_present.push_back(present);
    deep_previous.push_back(previous);
    deep_time.push_back(when);
  endfunction

  // A bucket write may take a bank from its first sending until its completion is read back.
  function automatic bit bank_written_near(real accepted, real later);
    foreach (command_opcode[order]) begin
      if (command_opcode[order] inside {int'(OP_BUCKET_WRITE), int'(OP_INSTALL), int'(OP_CLEAR), int'(OP_BIST_START)}
          && command_first_sent[order] >= 0.0 && command_first_sent[order] < later
          && (command_confirmed[order] < 0.0 || command_confirmed[order] > accepted)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A deep result must be seen in cycle 13 when the pipe's previous result came
  // by cycle 12, when no other pipe had a request for the same bank that could
  // still be waiting at the grant in cycle 5, and when no bucket write was
  // under way. Results of one pipe come in acceptance order, so the latest
  // request of another pipe accepted by cycle 0 is the one to look at.
  function automatic int check_deep_latency(real period_ns);
    int lists[8][PIPES][$];
    int judged;
    judged = 0;
    foreach (deep_pipe[i]) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (deep_bank[i] == bank || deep_bank[i] < 0) begin
          lists[bank][deep_pipe[i]].push_back(i);
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int next[PIPES] = '{default: 0};
        foreach (lists[bank][pipe][n]) begin
          int i;
          int accept;
          bit contended;
          i = lists[bank][pipe][n];
          accept = deep_accept[i];
          contended = 1'b0;
          for (int other = 0; other < PIPES; other++) begin
            if (other == pipe) begin
              continue;
            end
            while (next[other] < lists[bank][other].size() && deep_accept[lists[bank][other][next[other]]] <= accept) begin
              next[other]++;
            end
            if (next[other] > 0 && deep_present[lists[bank][other][next[other] - 1]] >= accept + 13) begin
              contended = 1'b1;
            end
          end
          if (!deep_judged[i] || contended || deep_previous[i] > accept + 12
              || bank_written_near(deep_time[i], deep_time[i] + 13.0 * period_ns)) begin
            continue;
          end
          judged++;
          if (deep_present[i] - accept != 13) begin
            fail($sformatf("pipe %0d deep lookup on bank %0d accepted in cycle %0d took %0d cycles without contention",
                           pipe, bank, accept, deep_present[i] - accept));
          end
        end
      end
    end
    return judged;
  endfunction

  function automatic void push_lookup(int pipe, logic [31:0] addr);
    offer_addr[pipe].push_back(addr);
    offer_tag[pipe].push_back(12'(next_tag[pipe]));
    next_tag[pipe] = (next_tag[pipe] * 5 + 1) % 4096;
  endfunction

  function automatic void push_tagged(int pipe, logic [31:0] addr, logic [11:0] tag);
    offer_addr[pipe].push_back(addr);
    offer_tag[pipe].push_back(tag);
  endfunction

  function automatic void drop_offers();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      offer_addr[pipe].delete();
      offer_tag[pipe].delete();
    end
  endfunction

  function automatic int offers_left();
    int total;
    total = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      total += offer_addr[pipe].size();
    end
    return total;
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      total += pending[pipe];
    end
    return total;
  endfunction

  // deterministic stream of numbers, independent of $urandom seeding
  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
