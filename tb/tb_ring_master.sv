`timescale 1ns/1ps
// Ring master: sends packets, checks every forwarded word and replays commands
module tb_ring_master (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic core_rst_n,
  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input logic ring_out_valid,
  input logic [15:0] ring_out_data
);

  import tb_lpm_model::*;

  // node state at an edge
  localparam int RUN = 0;
  localparam int MAYBE = 1;
  localparam int HELD = 2;

  // handling of one input packet
  localparam int NORMAL = 0;
  localparam int EITHER = 1;
  localparam int DISCARD = 2;
  localparam int CUT = 3;

  // idle seen since the node left reset
  localparam int SYNC_NONE = 0;
  localparam int SYNC_MAYBE = 1;
  localparam int SYNC_DONE = 2;

  // outcome of a packet
  localparam int TAKEN = 0;
  localparam int DROPPED = 1;
  localparam int LOST = 2;
  localparam int PASSED = 3;

  // idle data looks like a SET SEQUENCE header, so the node must ignore it
  localparam logic [15:0] IDLE_DATA = 16'h9000;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = IDLE_DATA;
  end

  // reset history in ring edges
  int ring_edge = 0;
  bit ring_low = 1'b0;
  int low_edge = 0;
  int high_edge = -100;
  bit armed = 1'b0;
  real core_fall_time = 0.0;
  real core_rise_time = -1000.0;
  real ring_rise_time = -1000.0;
  int reset_epoch = 0;

  // the word sampled at the previous edge
  bit check_pending = 1'b0;
  bit word_valid = 1'b0;
  logic [15:0] word_in = '0;
  int word_position = 0;
  int word_node = RUN;
  bit word_closes = 1'b0;
  int word_closes_id = 0;

  // the input packet
  int packets_seen = 0;
  bit in_packet = 1'b0;
  int position = 0;
  int packet_id = 0;
  int mode = NORMAL;
  int sync_state = SYNC_NONE;
  logic [15:0] head_in = '0;
  logic [15:0] head_out = '0;
  int head_core = 0;
  real head_high_ns = 0.0;
  bit head_checked = 1'b0;
  bit pair_answered = 1'b0;
  logic [7:0] pair_address = '0;

  // results for the sender
  int outcome[int];
  int outcome_reason[int];
  logic [15:0] outcome_header[int];
  logic [23:0] answers[$];
  int drops_by_reason[4] = '{default: 0};
  int packets_sent = 0;
  int resent = 0;

  // local packets dropped for a full FIFO or a reset, or lost to a ring reset
  int refused = 0;

  // FRAME_ERRORS expected since the latest core reset, as a range: a bad frame
  // near a core reset may be lost with it, and a ring reset may cut a packet
  // that the core side is assembling.
  int frame_errors_low = 0;
  int frame_errors_high = 0;
  real head_time = 0.0;

  // words written into the command FIFO since it was last reset
  int fifo_words = 0;

  always @(negedge core_rst_n or negedge ring_rst_n) begin
    reset_epoch++;
  end

  // A core reset may be shorter than a ring cycle, so its edges are timed.
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    frame_errors_low = 0;
    frame_errors_high = 0;
    fifo_words = 0;
  end

  always @(negedge ring_rst_n) begin
    frame_errors_high++;
    fifo_words = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
  end

  always @(posedge ring_rst_n) begin
    ring_rise_time = $realtime;
  end

  always @(posedge ring_clk) begin
    logic in_valid;
    logic [15:0] in_data;
    logic out_valid;
    logic [15:0] out_data;
    int node;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    ring_edge++;

    // The node enters and leaves reset two or three edges after the port
    // changes, so the edges on either side are allowed both ways.
    if (!ring_rst_n && !ring_low) begin
      ring_low = 1'b1;
      low_edge = ring_edge;
    end else if (ring_rst_n && ring_low) begin
      ring_low = 1'b0;
      high_edge = ring_edge;
    end
    if (ring_low) begin
      node = (ring_edge - low_edge >= 3) ? HELD : ((ring_edge - low_edge >= 1) ? MAYBE : RUN);
    end else begin
      node = (ring_edge - high_edge <= 1) ? HELD : ((ring_edge - high_edge <= 3) ? MAYBE : RUN);
    end

    if (check_pending) begin
      check_word(out_valid, out_data);
    end
    if (node == HELD) begin
      armed = 1'b1;
    end
    if (armed) begin
      take_word(in_valid, in_data, node);
    end
    check_pending = armed;
  end

  // classify the word the node samples at this edge
  task automatic take_word(logic in_valid, logic [15:0] in_data, int node);
    word_valid = in_valid;
    word_in = in_data;
    word_node = node;
    word_closes = 1'b0;
    if (!in_valid) begin
      if (in_packet) begin
        in_packet = 1'b0;
        word_closes = 1'b1;
        word_closes_id = packet_id;
      end
      if (node == RUN) begin
        sync_state = SYNC_DONE;
      end else if (node == MAYBE) begin
        sync_state = SYNC_MAYBE;
      end else begin
        sync_state = SYNC_NONE;
      end
      return;
    end

    if (!in_packet) begin
      in_packet = 1'b1;
      position = 0;
      packet_id = packets_seen;
      packets_seen++;
      head_in = in_data;
      head_time = $realtime;
      head_out = '0;
      head_checked = 1'b0;
      pair_answered = 1'b0;
      // Reset reaches the node over synchronizers, so only a reset that has
      // been low for five ring cycles must drop, and reason 3 may linger for
      // twelve after release. After a ring reset the FIFO's own reset
      // outlasts the node's, and one that follows another closely waits for
      // the first handshake to end, so we allow reason 3 for sixteen cycles.
      head_high_ns = core_rst_n ? $realtime - core_rise_time : 0.0;
      if (!core_rst_n && $realtime - core_fall_time >= 20.0) begin
        head_core = 2;
      end else if (!core_rst_n || $realtime - core_rise_time < 48.0 || $realtime - ring_rise_time < 64.0) begin
        head_core = 1;
      end else begin
        head_core = 0;
      end
      if (node == HELD) begin
        mode = DISCARD;
      end else if (node == MAYBE) begin
        mode = EITHER;
      end else if (sync_state == SYNC_DONE) begin
        mode = NORMAL;
      end else if (sync_state == SYNC_MAYBE) begin
        mode = EITHER;
      end else begin
        mode = DISCARD;
      end
    end else begin
      position++;
      if (node == HELD && (mode == NORMAL || mode == EITHER)) begin
        mode = CUT;
      end
    end
    if (node == HELD) begin
      sync_state = SYNC_NONE;
    end else if (node == MAYBE && sync_state == SYNC_DONE) begin
      sync_state = SYNC_MAYBE;
    end
    word_position = position;
  endtask

  // check the output against the word sampled one edge earlier
  task automatic check_word(logic out_valid, logic [15:0] out_data);
    if (!word_valid) begin
      if (out_valid) begin
        fail($sformatf("ring_out_valid high (%04h) one cycle after an idle input word", out_data));
      end
      if (word_closes) begin
        close_packet();
      end
      return;
    end
    if (mode == DISCARD || mode == CUT) begin
      if (out_valid) begin
        fail($sformatf("ring word %0d of packet %04h forwarded although the node was in reset or resynchronizing",
                       word_position, head_in));
      end
      return;
    end
    if (!out_valid) begin
      if (mode == EITHER && word_position == 0) begin
        mode = DISCARD;
      end else if (word_node != RUN) begin
        mode = CUT;
      end else begin
        fail($sformatf("ring word %0d of packet %04h not forwarded", word_position, head_in));
        mode = CUT;
      end
      return;
    end
    if (mode == EITHER) begin
      mode = NORMAL;
    end
    if (word_position == 0) begin
      check_header(out_data);
    end else if (is_local_poll() && word_position <= 2 * int'(head_in[3:0])) begin
      check_pair(out_data);
    end else if (out_data != word_in) begin
      fail($sformatf("ring word %0d of packet %04h changed from %04h to %04h", word_position, head_in, word_in, out_data));
    end
  endtask

  function automatic bit is_local_poll();
    return head_in[15:12] == OP_POLL && head_in[11:10] == 2'b00 && head_in[7:4] == 4'd0;
  endfunction

  function automatic bit known_opcode(logic [3:0] opcode);
    return opcode >= 4'd1 && opcode <= 4'd9;
  endfunction

  task automatic check_header(logic [15:0] out_data);
    logic [15:0] expected;
    head_out = out_data;
    head_checked = 1'b1;
    if (head_in[11] || head_in[10]) begin
      if (out_data != head_in) begin
        fail($sformatf("marked header %04h forwarded as %04h", head_in, out_data));
      end
      return;
    end
    if (head_in[7:4] != 4'd0) begin
      expected = head_in;
      expected[7:4] = head_in[7:4] - 4'd1;
      if (out_data != expected) begin
        fail($sformatf("passing header %04h forwarded as %04h, expected %04h", head_in, out_data, expected));
      end
      return;
    end
    if (out_data[15:12] != head_in[15:12] || out_data[7:0] != head_in[7:0]) begin
      fail($sformatf("local header %04h came back as %04h", head_in, out_data));
      return;
    end
    if (out_data[11] && !out_data[10]) begin
      if (out_data[9:8] != head_in[9:8]) begin
        fail($sformatf("taken header %04h came back with reason bits, %04h", head_in, out_data));
      end
      if (!known_opcode(head_in[15:12])) begin
        fail($sformatf("undefined opcode %0d taken", head_in[15:12]));
      end
      if (head_in[15:12] != OP_POLL && head_core == 2) begin
        fail($sformatf("header %04h taken while the core domain was in reset", head_in));
      end
    end else if (!out_data[11] && out_data[10]) begin
      logic [1:0] reason;
      reason = out_data[9:8];
      if (head_in[15:12] == OP_POLL) begin
        fail($sformatf("POLL %04h dropped", head_in));
      end else if (!known_opcode(head_in[15:12])) begin
        if (reason != 2'd1 && !(reason == 2'd3 && head_core != 0)) begin
          fail($sformatf("undefined opcode %0d dropped with reason %0d", head_in[15:12], reason));
        end
      end else if (reason == 2'd0 || reason == 2'd1) begin
        fail($sformatf("header %04h dropped with reason %0d", head_in, reason));
      end else if (reason == 2'd3 && head_core == 0) begin
        fail($sformatf("header %04h dropped for a reset, with core_rst_n high for %0.1f ns and ring_rst_n for %0.1f ns",
                       head_in, head_high_ns, head_time - ring_rise_time));
      end else if (reason == 2'd2 && head_core == 2) begin
        fail($sformatf("header %04h dropped for a full FIFO while the core domain was in reset", head_in));
      end
    end else begin
      fail($sformatf("local header %04h came back as %04h, neither taken nor dropped", head_in, out_data));
    end
  endtask

  // A pair is either forwarded as sent or carries one queued READ result.
  task automatic check_pair(logic [15:0] out_data);
    if (!head_out[11]) begin
      if (out_data != word_in) begin
        fail($sformatf("word of an untaken POLL changed from %04h to %04h", word_in, out_data));
      end
      return;
    end
    if (word_position % 2 == 1) begin
      if (out_data == word_in) begin
        pair_answered = 1'b0;
      end else if (out_data[15] && out_data[14:8] == 7'd0) begin
        pair_answered = 1'b1;
        pair_address = out_data[7:0];
      end else begin
        fail($sformatf("POLL pair word %04h came back as %04h", word_in, out_data));
        pair_answered = 1'b0;
      end
    end else if (pair_answered) begin
      answers.push_back({pair_address, out_data});
    end else if (out_data != word_in) begin
      fail($sformatf("second word of an unanswered POLL pair changed from %04h to %04h", word_in, out_data));
    end
  endtask

  function automatic int command_words(logic [3:0] opcode);
    case (opcode)
      OP_L1_WRITE: return 7;
      OP_BUCKET_WRITE: return 19;
      OP_INSTALL: return 24;
      default: return 2;
    endcase
  endfunction

  task automatic close_packet();
    int result;
    result = LOST;
    if (mode == NORMAL && head_checked) begin
      if (head_in[11] || head_in[10] || head_in[7:4] != 4'd0) begin
        result = PASSED;
      end else if (head_out[11]) begin
        result = TAKEN;
        if (head_in[15:12] != OP_POLL) begin
          fifo_words += (position + 1 < command_words(head_in[15:12])) ? position + 1 : command_words(head_in[15:12]);
        end
        if (head_in[15:12] != OP_POLL && position + 1 != command_words(head_in[15:12])) begin
          frame_errors_high++;
          if (head_core == 0 && core_fall_time < head_time) begin
            frame_errors_low++;
          end
        end
      end else begin
        result = DROPPED;
        drops_by_reason[head_out[9:8]]++;
      end
    end
    outcome[word_closes_id] = result;
    outcome_reason[word_closes_id] = int'(head_out[9:8]);
    outcome_header[word_closes_id] = head_out;
  endtask

  // packets, driven on falling edges so that the node samples them cleanly

  task automatic idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic send(logic [15:0] words[$], output int id, output real header_time);
    id = packets_sent;
    packets_sent++;
    header_time = 0.0;
    foreach (words[i]) begin
      @(negedge ring_clk);
      if (i == 0) begin
        header_time = $realtime;
      end
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = IDLE_DATA;
  endtask

  task automatic wait_outcome(int id);
    int cycles;
    cycles = 0;
    while (!outcome.exists(id)) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles == 200) begin
        fail($sformatf("ring packet %0d never closed", id));
        outcome[id] = LOST;
        outcome_reason[id] = 0;
        outcome_header[id] = '0;
      end
    end
  endtask

  int last_outcome = LOST;
  int last_reason = 0;
  logic [15:0] last_header = '0;

  task automatic do_send(logic [15:0] words[$], int order);
    int id;
    real header_time;
    send(words, id, header_time);
    if (order >= 0) begin
      note_sent(order, header_time);
    end
    wait_outcome(id);
    last_outcome = outcome[id];
    last_reason = outcome_reason[id];
    last_header = outcome_header[id];
    if (words[0][11:10] == 2'b00 && words[0][7:4] == 4'd0
        && (last_outcome == LOST || (last_outcome == DROPPED && last_reason >= 2))) begin
      refused++;
    end
    if (order >= 0 && last_outcome != TAKEN && command_opcode[order] == int'(OP_ENABLE)) begin
      note_enable_refused(order);
    end
  endtask

  // The same packet again and again, one idle word apart
  task automatic do_train(logic [15:0] words[$], int count);
    int id;
    real header_time;
    for (int i = 0; i < count; i++) begin
      send(words, id, header_time);
    end
    wait_outcome(id);
  endtask

  task automatic do_poll(int pairs);
    logic [15:0] words[$];
    words.push_back({OP_POLL, 4'b0000, 4'd0, 4'(pairs)});
    repeat (2 * pairs) words.push_back(16'h0000);
    do_send(words, -1);
  endtask

  task automatic do_read(logic [7:0] address, output logic [15:0] value);
    bit answered;
    int tries;
    logic [15:0] words[$];
    answered = 1'b0;
    tries = 0;
    value = '0;
    words.push_back({OP_READ, 4'b0000, 4'd0, 4'd0});
    words.push_back({8'h00, address});
    while (!answered) begin
      int epoch;
      int polls;
      tries++;
      if (tries > 40) begin
        fail($sformatf("READ of register %02h never answered", address));
        return;
      end
      epoch = reset_epoch;
      do_send(words, -1);
      if (last_outcome != TAKEN) begin
        idle(12);
        continue;
      end
      polls = 0;
      while (!answered && epoch == reset_epoch && polls < 3000) begin
        do_poll(1);
        while (answers.size() > 0 && !answered) begin
          logic [23:0] answer;
          answer = answers.pop_front();
          if (answer[23:16] == address) begin
            value = answer[15:0];
            answered = 1'b1;
          end
        end
        polls++;
      end
      if (polls >= 3000) begin
        fail($sformatf("READ of register %02h taken but never answered", address));
        return;
      end
    end
  endtask

  // sequenced commands

  logic [15:0] log_words[int][$];
  int base_order = 0;
  logic [15:0] base_value = '0;
  int confirmed_upto = -1;

  function automatic int last_order();
    return command_opcode.size() - 1;
  endfunction

  function automatic logic [15:0] sequence_of(int order);
    return base_value + 16'(order - base_order);
  endfunction

  task automatic do_set_sequence(logic [15:0] value);
    logic [15:0] readback;
    logic [15:0] words[$];
    int tries;
    tries = 0;
    readback = value + 16'd1;
    words.push_back({OP_SET_SEQUENCE, 4'b0000, 4'd0, 4'd0});
    words.push_back(value);
    while (readback != value) begin
      tries++;
      if (tries > 10) begin
        fail($sformatf("SET SEQUENCE %04h never took effect", value));
        return;
      end
      if (tries > 1) begin
        resent++;
      end
      do_send(words, -1);
      do_read(REG_LAST_SEQ, readback);
    end
    base_order = last_order() + 1;
    base_value = value + 16'd1;
    confirmed_upto = last_order();
  endtask

  // Read LAST_SEQ and resend every command after it until all have executed.
  task automatic do_sync();
    int rounds;
    rounds = 0;
    while (confirmed_upto < last_order()) begin
      logic [15:0] value;
      int difference;
      int executed;
      do_read(REG_LAST_SEQ, value);
      difference = int'(16'(value - base_value));
      if (difference >= 32768) begin
        difference -= 65536;
      end
      executed = base_order + difference;
      if (executed < confirmed_upto || executed > last_order()) begin
        fail($sformatf("LAST_SEQ %04h is outside the commands sent (%04h to %04h)",
                       value, sequence_of(confirmed_upto), sequence_of(last_order())));
        return;
      end
      for (int order = confirmed_upto + 1; order <= executed; order++) begin
        note_confirmed(order, $realtime);
      end
      confirmed_upto = executed;
      if (executed < last_order()) begin
        rounds++;
        if (rounds > 40) begin
          fail($sformatf("commands from %04h on never executed", sequence_of(executed + 1)));
          return;
        end
        for (int order = executed + 1; order <= last_order(); order++) begin
          resent++;
          do_send(log_words[order], order);
          if (last_outcome == DROPPED && last_reason == 2) begin
            idle(40);
            break;
          end
        end
      end
    end
  endtask

  // Requests from the tests are served one at a time by this process, so
  // the ring code above is built once.
  localparam int DO_SEND = 0;
  localparam int DO_COMMAND = 1;
  localparam int DO_READ = 2;
  localparam int DO_POLL = 3;
  localparam int DO_SYNC = 4;
  localparam int DO_SET_SEQUENCE = 5;
  localparam int DO_ABANDON = 6;
  localparam int DO_TRAIN = 7;

  int request_kind[$];
  int request_value[$];
  logic [15:0] request_words[int][$];
  int tickets_issued = 0;
  int tickets_served = 0;
  logic [15:0] read_value = '0;
  event requested;
  event served;

  initial begin
    forever begin
      int kind;
      int value;
      logic [15:0] words[$];
      while (request_kind.size() == 0) begin
        @(requested);
      end
      kind = request_kind.pop_front();
      value = request_value.pop_front();
      words = request_words[tickets_served];
      request_words.delete(tickets_served);
      case (kind)
        DO_SEND: do_send(words, -1);
        DO_COMMAND: do_send(log_words[value], value);
        DO_READ: do_read(8'(value), read_value);
        DO_POLL: do_poll(value);
        DO_SYNC: do_sync();
        DO_SET_SEQUENCE: do_set_sequence(16'(value));
        DO_TRAIN: do_train(words, value);
        default: begin
          if (confirmed_upto < last_order()) begin
            for (int order = confirmed_upto + 1; order <= last_order(); order++) begin
              command_abandoned[order] = 1'b1;
            end
            do_set_sequence(sequence_of(last_order()));
          end
        end
      endcase
      tickets_served++;
      -> served;
    end
  end

  task automatic call(int kind, int value, logic [15:0] words[$]);
    int ticket;
    ticket = tickets_issued;
    tickets_issued++;
    request_words[ticket] = words;
    request_value.push_back(value);
    request_kind.push_back(kind);
    -> requested;
    while (tickets_served <= ticket) begin
      @(served);
    end
  endtask

  // interface for the tests

  task automatic send_wait(logic [15:0] words[$]);
    call(DO_SEND, 0, words);
  endtask

  task automatic send_train(logic [15:0] words[$], int count);
    call(DO_TRAIN, count, words);
  endtask

  task automatic poll(int pairs);
    logic [15:0] none[$];
    call(DO_POLL, pairs, none);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    logic [15:0] none[$];
    call(DO_READ, int'(address), none);
    value = read_value;
  endtask

  task automatic sync();
    logic [15:0] none[$];
    call(DO_SYNC, 0, none);
  endtask

  task automatic set_sequence(logic [15:0] value);
    logic [15:0] none[$];
    call(DO_SET_SEQUENCE, int'(value), none);
  endtask

  // Commands not yet confirmed are given up: their sequence numbers are
  // skipped, and whether they landed is left to the lookups.
  task automatic abandon();
    logic [15:0] none[$];
    call(DO_ABANDON, 0, none);
  endtask

  task automatic resend(int order);
    logic [15:0] none[$];
    call(DO_COMMAND, order, none);
  endtask

  task automatic issue(int order, logic [15:0] body[$]);
    logic [15:0] words[$];
    words.push_back({4'(command_opcode[order]), 4'b0000, 4'd0, 4'd0});
    words.push_back(sequence_of(order));
    foreach (body[i]) begin
      words.push_back(body[i]);
    end
    log_words[order] = words;
    resend(order);
  endtask

  function automatic void push_words(ref logic [15:0] body[$], input logic [255:0] data, input int count);
    for (int i = 0; i < count; i++) begin
      body.push_back(data[16*i +: 16]);
    end
  endfunction

  task automatic l1_write(int index, logic [63:0] data);
    int order;
    logic [15:0] body[$];
    order = new_command(OP_L1_WRITE);
    add_version(KIND_L1, index, order, {192'h0, data});
    body.push_back(16'(index));
    push_words(body, {192'h0, data}, 4);
    issue(order, body);
  endtask

  task automatic bucket_write(int pointer, logic [255:0] data);
    int order;
    logic [15:0] body[$];
    order = new_command(OP_BUCKET_WRITE);
    add_version(KIND_BUCKET, pointer, order, data);
    body.push_back(16'(pointer));
    push_words(body, data, 16);
    issue(order, body);
  endtask

  task automatic install(int pointer, logic [255:0] bucket, int index, logic [63:0] data);
    int order;
    logic [15:0] body[$];
    order = new_command(OP_INSTALL);
    add_version(KIND_BUCKET, pointer, order, bucket);
    add_version(KIND_L1, index, order, {192'h0, data});
    body.push_back(16'(pointer));
    push_words(body, bucket, 16);
    body.push_back(16'(index));
    push_words(body, {192'h0, data}, 4);
    issue(order, body);
  endtask

  task automatic clear();
    int order;
    logic [15:0] body[$];
    order = new_command(OP_CLEAR);
    add_version(KIND_CLEAR, 0, order, '0);
    issue(order, body);
  endtask

  task automatic bist_start();
    int order;
    logic [15:0] body[$];
    order = new_command(OP_BIST_START);
    add_version(KIND_CLEAR, 0, order, '0);
    issue(order, body);
  endtask

  task automatic enable();
    int order;
    logic [15:0] body[$];
    order = new_command(OP_ENABLE);
    issue(order, body);
  endtask

endmodule
