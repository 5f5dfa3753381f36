`timescale 1ns/1ps
// Celaeno-LPM top-level testbench
module celaeno_lpm_tb;

  import tb_lpm_model::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.833;
  longint period_ps = 833;

  initial begin
    longint high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  // ring_clk is 4 ns with a phase that no core edge shares
  initial begin
    #1.317;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  // ports
  logic p_req_valid[PIPES];
  logic p_req_ready[PIPES];
  logic [31:0] p_req_addr[PIPES];
  logic [11:0] p_req_tag[PIPES];
  logic p_rsp_valid[PIPES];
  logic [11:0] p_rsp_hop[PIPES];
  logic [11:0] p_rsp_tag[PIPES];
  logic p_rsp_miss[PIPES];
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [26:0] scan_in = '0;
  // scan_out has no functional meaning: the RTL ties it low and the netlist's chains end there.
  logic [26:0] scan_out;

  celaeno_lpm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .p0_req_valid(p_req_valid[0]),
    .p0_req_ready(p_req_ready[0]),
    .p0_req_addr(p_req_addr[0]),
    .p0_req_tag(p_req_tag[0]),
    .p0_rsp_valid(p_rsp_valid[0]),
    .p0_rsp_hop(p_rsp_hop[0]),
    .p0_rsp_tag(p_rsp_tag[0]),
    .p0_rsp_miss(p_rsp_miss[0]),
    .p1_req_valid(p_req_valid[1]),
    .p1_req_ready(p_req_ready[1]),
    .p1_req_addr(p_req_addr[1]),
    .p1_req_tag(p_req_tag[1]),
    .p1_rsp_valid(p_rsp_valid[1]),
    .p1_rsp_hop(p_rsp_hop[1]),
    .p1_rsp_tag(p_rsp_tag[1]),
    .p1_rsp_miss(p_rsp_miss[1]),
    .p2_req_valid(p_req_valid[2]),
    .p2_req_ready(p_req_ready[2]),
    .p2_req_addr(p_req_addr[2]),
    .p2_req_tag(p_req_tag[2]),
    .p2_rsp_valid(p_rsp_valid[2]),
    .p2_rsp_hop(p_rsp_hop[2]),
    .p2_rsp_tag(p_rsp_tag[2]),
    .p2_rsp_miss(p_rsp_miss[2]),
    .p3_req_valid(p_req_valid[3]),
    .p3_req_ready(p_req_ready[3]),
    .p3_req_addr(p_req_addr[3]),
    .p3_req_tag(p_req_tag[3]),
    .p3_rsp_valid(p_rsp_valid[3]),
    .p3_rsp_hop(p_rsp_hop[3]),
    .p3_rsp_tag(p_rsp_tag[3]),
    .p3_rsp_miss(p_rsp_miss[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // agents
  for (genvar k = 0; k < PIPES; k++) begin : pipe
    tb_pipe_agent agent (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .pipe_number(2'(k)),
      .req_valid(p_req_valid[k]),
      .req_ready(p_req_ready[k]),
      .req_addr(p_req_addr[k]),
      .req_tag(p_req_tag[k]),
      .rsp_valid(p_rsp_valid[k]),
      .rsp_hop(p_rsp_hop[k]),
      .rsp_tag(p_rsp_tag[k]),
      .rsp_miss(p_rsp_miss[k])
    );
  end

  tb_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Stretches with every pipe not ready, and single-cycle write slots.
  int low_cycles = 0;
  real low_start = 0.0;
  bit high_before = 1'b0;
  real slot_times[$];
  bit ready_agreement = 1'b0;
  longint core_edge_ps = 0;
  int resets_applied = 0;

  // We copy $realtime into a variable first, because inside a cast Verilator
  // reads it in whole nanoseconds.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge core_clk) begin
    core_edge_ps = now_ps();
  end

  longint ring_fall_ps = 0;

  always @(negedge ring_clk) begin
    ring_fall_ps = now_ps();
  end

  // Outputs mean nothing until the first reset has acted.
  always @(posedge core_clk) begin
    if (pipe[0].agent.started) begin
      watch_ready();
    end
  end

  task automatic watch_ready();
    logic all_low;
    logic all_high;
    all_low = !(p_req_ready[0] || p_req_ready[1] || p_req_ready[2] || p_req_ready[3]);
    all_high = p_req_ready[0] && p_req_ready[1] && p_req_ready[2] && p_req_ready[3];

    // Under shallow traffic only the write slot lowers ready, on all pipes at once.
    if (ready_agreement && !all_low && !all_high) begin
      fail($sformatf("ready differs between pipes under shallow traffic: %b%b%b%b",
                     p_req_ready[3], p_req_ready[2], p_req_ready[1], p_req_ready[0]));
    end
    if (all_low) begin
      if (low_cycles == 0) begin
        low_start = $realtime;
      end
      low_cycles++;
    end else begin
      if (low_cycles >= 200) begin
        gap_start.push_back(low_start);
        gap_end.push_back($realtime);
      end
      if (low_cycles == 1 && high_before && all_high) begin
        slot_times.push_back(low_start);
      end
      low_cycles = 0;
      high_before = all_high;
    end
  endtask

  // table helpers

  logic [63:0] shadow[int];

  function automatic int entry_at(int macro, int row, int entry);
    return (macro << 10) | (row << 2) | entry;
  endfunction

  function automatic logic [31:0] address_of(int entry_index, logic [18:0] suffix);
    return {13'(entry_index), suffix};
  endfunction

  function automatic int pointer_of(int bank, int row);
    return (bank << 8) | row;
  endfunction

  function automatic logic [63:0] with_entry(int entry_index, logic [15:0] entry);
    int word;
    logic [63:0] data;
    word = entry_index >> 2;
    data = shadow.exists(word) ? shadow[word] : 64'h0;
    data[16*(entry_index & 3) +: 16] = entry;
    shadow[word] = data;
    return data;
  endfunction

  task automatic put_entry(int entry_index, logic [15:0] entry);
    ring.l1_write(entry_index >> 2, with_entry(entry_index, entry));
  endtask

  task automatic put_deep(int entry_index, int pointer, logic [255:0] bucket);
    ring.install(pointer, bucket, entry_index >> 2, with_entry(entry_index, deep_entry(3'(pointer >> 8), 8'(pointer))));
  endtask

  task automatic point_at(int entry_index, int pointer);
    put_entry(entry_index, deep_entry(3'(pointer >> 8), 8'(pointer)));
  endtask

  // run helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Resets, like every input driven from here, change on falling edges.
  task automatic pulse_core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    resets_applied++;
    core_reset_at.push_back($realtime);
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    resets_applied++;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // The first core edge after the ring edge that writes the last word of the
  // next packet into the command FIFO, from the packet's header
  task automatic last_word_edge(int words, output longint first_edge_ps);
    longint last_word_ps;
    @(posedge ring_in_valid);
    last_word_ps = now_ps() + 4000 * words + 2000;
    first_edge_ps = core_edge_ps + ((last_word_ps - core_edge_ps) / period_ps + 1) * period_ps;
  endtask

  function automatic int edges_after(longint first_edge_ps, real when);
    return int'((longint'(when * 1000.0) - first_edge_ps) / period_ps);
  endfunction

  // a short core reset whose first low sample is the core edge at this time
  task automatic sample_reset_at(longint edge_ps);
    longint start_ps;
    start_ps = now_ps();
    if (edge_ps - period_ps - period_ps / 4 > start_ps) begin
      #(real'(edge_ps - period_ps - period_ps / 4 - start_ps) / 1000.0);
    end
    @(posedge core_clk);
    pulse_core_reset(3);
  endtask

  task automatic release_resets();
    core_reset_at.push_back(0.0);
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic start_run(logic [15:0] first_sequence);
    release_resets();
    ring.set_sequence(first_sequence);
    ring.clear();
    ring.sync();
    shadow.delete();
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((pending_total() > 0 || offers_left() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d lookups still waiting and %0d offers left after %0d cycles", pending_total(), offers_left(), limit));
      drop_offers();
    end
    cycles(4);
  endtask

  task automatic stop_traffic();
    drop_offers();
    drain(3000);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring.read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s (register %02h) reads %04h, expected %04h", name, address, value, expected));
    end
  endtask

  task automatic wait_result(int pipe, int count);
    int waited;
    waited = 0;
    while (presented[pipe] < count && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 500) begin
      fail($sformatf("pipe %0d result never came", pipe));
    end
  endtask

  function automatic void snapshot(ref int counts[PIPES]);
    for (int k = 0; k < PIPES; k++) begin
      counts[k] = accepted[k];
    end
  endfunction

  // The response queue holds four READ results, so a fifth READ holds the
  // sequencer until a POLL, and commands sent meanwhile wait in the FIFO.
  task automatic hold_sequencer();
    for (int i = 0; i < 5; i++) begin
      ring.send_wait('{{OP_READ, 4'b0000, 4'd0, 4'd0}, {8'h00, REG_ID}});
    end
  endtask

  task automatic release_sequencer();
    ring.poll(4);
    for (int round = 0; round < 20 && ring.answers.size() < 5; round++) begin
      ring.poll(1);
    end
    if (ring.answers.size() != 5) begin
      fail($sformatf("%0d of 5 READ results came back", ring.answers.size()));
    end
    ring.answers.delete();
  endtask

  task automatic finish_run();
    logic [15:0] frame_errors;
    int frame_low;
    int frame_high;
    int judged;
    drain(4000);
    ring.read_register(REG_FRAME_ERRORS, frame_errors);
    frame_low = (ring.frame_errors_low < 65535) ? ring.frame_errors_low : 65535;
    frame_high = (ring.frame_errors_high < 65535) ? ring.frame_errors_high : 65535;
    if (int'(frame_errors) < frame_low || int'(frame_errors) > frame_high) begin
      fail($sformatf("FRAME_ERRORS reads %0d, expected %0d to %0d from the packets taken", frame_errors,
                     frame_low, frame_high));
    end

    // Without a reset or a refused packet, every command runs the first time.
    if (resets_applied == 0 && ring.refused == 0 && ring.resent != 0) begin
      fail($sformatf("%0d commands were sent again, although every packet was taken", ring.resent));
    end

    judged = check_deep_latency(period_ns);
    $display("results checked: %0d %0d %0d %0d, %0d deep results held to 13 cycles", checked[0], checked[1], checked[2],
             checked[3], judged);
    if (max_deep_latency > 0) begin
      $display("longest deep result %0d cycles, longest L1-to-bank interval %0d cycles", max_deep_latency, max_bank_wait);
    end
    $display("ring drops by reason: 1:%0d 2:%0d 3:%0d", ring.drops_by_reason[1], ring.drops_by_reason[2], ring.drops_by_reason[3]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // common tables: a standard bucket in every bank and shallow routes

  function automatic int deep_index(int bank, int copy);
    return entry_at(bank, 8'h20 + copy, (bank + copy) & 3);
  endfunction

  function automatic int shallow_index(int number);
    return entry_at(number & 7, 8'h60 + (number >> 3), (number + 1) & 3);
  endfunction

  function automatic logic [11:0] bucket_base(int bank, int copy);
    return 12'(12'h100 * (bank + 1) + 12'h20 * copy);
  endfunction

  task automatic load_common(int copies, int routes);
    for (int bank = 0; bank < 8; bank++) begin
      for (int copy = 0; copy < copies; copy++) begin
        put_deep(deep_index(bank, copy), pointer_of(bank, 8'h10 + copy), standard_bucket(bucket_base(bank, copy)));
      end
    end
    for (int number = 0; number < routes; number++) begin
      put_entry(shallow_index(number), route_entry(12'(12'h900 + number)));
    end
  endtask

  function automatic logic [31:0] deep_address(int bank, int copy, logic [31:0] salt);
    return address_of(deep_index(bank, copy), standard_suffix(int'(salt % 5)));
  endfunction

  function automatic logic [31:0] shallow_address(int number, logic [31:0] salt);
    return address_of(shallow_index(number), salt[18:0]);
  endfunction

  // Six unrelated full-length pivots, so that an address matches one pivot or none
  function automatic logic [18:0] ladder_suffix(int bank, int position);
    return 19'(scramble(32'(8 * bank + position + 1000)));
  endfunction

  function automatic logic [255:0] ladder_bucket(int bank);
    logic [39:0] pivots[PIVOTS];
    for (int k = 0; k < PIVOTS; k++) begin
      pivots[k] = pivot(ladder_suffix(bank, k), 19, 12'(12'hC00 + 12'h10 * bank + k));
      pivots[k][39:37] = 3'(k + 1);
    end
    return bucket_of(pivots, 16'hFFFF);
  endfunction

  // Nested prefixes whose lengths take another position in each bank. The
  // bits below each length differ from the address, and must be ignored.
  localparam logic [18:0] NESTED_SUFFIX = 19'h5B3C6;
  localparam int NESTED_LENGTHS[PIVOTS] = '{19, 15, 12, 7, 2, 0};

  function automatic logic [255:0] nested_bucket(int bank);
    logic [39:0] pivots[PIVOTS];
    for (int k = 0; k < PIVOTS; k++) begin
      int length;
      logic [18:0] ignored;
      length = NESTED_LENGTHS[(k + bank) % PIVOTS];
      ignored = 19'h7FFFF >> length;
      pivots[k] = pivot(NESTED_SUFFIX ^ (ignored & 19'h2A5A5), length, 12'(12'hD00 + 12'h10 * bank + k));
    end
    return bucket_of(pivots, 16'h0000);
  endfunction

  // matches the nested pivots of this length and shorter
  function automatic logic [18:0] nested_probe(int length);
    return (length == 19) ? NESTED_SUFFIX : NESTED_SUFFIX ^ (19'h40000 >> length);
  endfunction

  function automatic int ladder_index(int bank);
    return entry_at(bank, 8'h3C, 1);
  endfunction

  function automatic int nested_index(int bank);
    return entry_at(bank, 8'hC3, 2);
  endfunction

  // mixed stream: even lookups shallow, odd ones deep on a scrambled bank
  function automatic logic [31:0] mixed_address(int stream, int step, int copies, int routes);
    logic [31:0] x;
    x = scramble(32'(stream * 7919 + step));
    if (step % 2 == 0) begin
      return shallow_address(int'(x % 32'(routes)), x >> 5);
    end
    return deep_address(int'(x[2:0]), int'(x[10:3] % 8'(copies)), x >> 11);
  endfunction

  // runs

  function automatic string test_name();
    string name;
    name = "smoke";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  string test = test_name();

  // Each run has its own process, which keeps the generated code of each
  // one apart.
  initial begin
    $display("test %s, core_clk period %0.3f ns", test, period_ns);
    if (!(test inside {"smoke", "latency", "throughput", "locality", "virus", "ordering", "conflicts", "core_reset",
                       "ring_reset", "reset_pairs", "bist", "bist_fault", "commands", "drain", "saturation"})) begin
      fail($sformatf("unknown test %s", test));
      $finish;
    end
  end

  initial if (test == "smoke") run_smoke();
  initial if (test == "latency") run_latency();
  initial if (test == "throughput") run_throughput();
  initial if (test == "locality") run_locality();
  initial if (test == "virus") run_virus();
  initial if (test == "ordering") run_ordering();
  initial if (test == "conflicts") run_conflicts();
  initial if (test == "core_reset") run_core_reset();
  initial if (test == "ring_reset") run_ring_reset();
  initial if (test == "reset_pairs") run_reset_pairs();
  initial if (test == "bist") run_bist();
  initial if (test == "bist_fault") run_bist_fault();
  initial if (test == "commands") run_commands();
  initial if (test == "drain") run_drain();
  initial if (test == "saturation") run_saturation();

  // watchdog
  initial begin
    real limit_us;
    limit_us = 100.0;
    if (test == "reset_pairs") begin
      limit_us = 200.0;
    end else if (test == "saturation") begin
      limit_us = 1500.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not finish in %0.0f us", limit_us));
    $finish;
  end

  task automatic run_smoke();
    int miss_entry;
    int tie_entry;
    int empty_entry;
    start_run(16'hFFFB);
    load_common(1, 8);

    // a route marked invalid, with hop bits that must not show
    miss_entry = entry_at(3, 8'h77, 2);
    put_entry(miss_entry, 16'h0ABC);
    tie_entry = entry_at(6, 8'h31, 0);
    put_deep(tie_entry, pointer_of(2, 8'hEE), tie_bucket(12'h5A0));
    empty_entry = entry_at(1, 8'h31, 3);
    put_deep(empty_entry, pointer_of(7, 8'hEF), bucket_of('{pivot(19'h70000, 3, 12'h123), '0, '0, '0, '0, '0}, 16'h0));
    ring.sync();

    // Offers wait at not-ready ports, and pipes 1 and 3 change them meanwhile.
    offer_shuffle[1] = 1'b1;
    offer_shuffle[3] = 1'b1;
    for (int k = 0; k < PIPES; k++) begin
      for (int step = 0; step < 60; step++) begin
        int pick;
        pick = (step + 7 * k) % 60;
        if (pick < 40) begin
          push_lookup(k, deep_address(pick % 8, 0, 32'(pick / 8)));
        end else if (pick < 48) begin
          push_lookup(k, shallow_address(pick - 40, 32'(pick * 977)));
        end else if (pick < 52) begin
          push_lookup(k, address_of(miss_entry, 19'(pick * 3331)));
        end else if (pick < 56) begin
          logic [18:0] tie_suffix[4] = '{19'h31234, 19'h1F000, 19'h70001, 19'h5FFFF};
          push_lookup(k, address_of(tie_entry, tie_suffix[pick - 52]));
        end else begin
          push_lookup(k, address_of(empty_entry, (pick == 56) ? 19'h70000 : 19'(pick * 12345)));
        end
      end
    end
    cycles(40);
    ring.enable();
    ring.sync();
    drain(3000);

    // back-to-back on all pipes, in a second order
    offer_shuffle[1] = 1'b0;
    offer_shuffle[3] = 1'b0;
    for (int step = 0; step < 200; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k, step, 1, 8));
      end
    end
    drain(3000);

    // Every pivot position of every bank from every pipe, in L1 and bank rows
    // of opposite polarity
    for (int bank = 0; bank < 8; bank++) begin
      put_deep(ladder_index(bank), pointer_of(bank, 8'h6B), ladder_bucket(bank));
      put_deep(nested_index(bank), pointer_of(bank, 8'h94), nested_bucket(bank));
    end
    ring.sync();
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < PIPES; k++) begin
        for (int position = 0; position < PIVOTS; position++) begin
          push_lookup(k, address_of(ladder_index(bank), ladder_suffix(bank, position)));
          push_lookup(k, address_of(nested_index(bank), nested_probe(NESTED_LENGTHS[position])));
        end
      end

      // one differing bit stops a full-length match
      for (int position = 0; position < PIVOTS; position++) begin
        for (int bit_index = 0; bit_index < 19; bit_index++) begin
          push_lookup((bank + position + bit_index) % PIPES,
                      address_of(ladder_index(bank), ladder_suffix(bank, position) ^ (19'h1 << bit_index)));
        end
      end
    end
    drain(3000);
    finish_run();
  endtask

  task automatic run_latency();
    start_run(16'h1000);
    load_common(1, 4);
    ring.enable();
    ring.sync();
    cycles(20);
    measure_latency();
    finish_run();
  endtask

  // isolated lookups on idle, enabled pipes, with copy 0 of the common tables
  task automatic measure_latency();
    int worst;
    int count;
    int slow;
    string first_slow;
    worst = 0;
    slow = 0;
    first_slow = "";
    for (int k = 0; k < PIPES; k++) begin
      for (int bank = 0; bank < 8; bank++) begin
        count = presented[k];
        push_lookup(k, deep_address(bank, 0, 32'(bank + k)));
        wait_result(k, count + 1);
        if (last_deep[k] != 1 || last_latency[k] != 13) begin
          slow++;
          if (first_slow == "") begin
            first_slow = $sformatf("pipe %0d bank %0d took %0d cycles", k, bank, last_latency[k]);
          end
        end
        if (last_latency[k] > worst) begin
          worst = last_latency[k];
        end
        cycles(3);
      end
      count = presented[k];
      push_lookup(k, shallow_address(k, 32'h1234));
      wait_result(k, count + 1);
      if (last_deep[k] != 0 || last_latency[k] != 5) begin
        fail($sformatf("pipe %0d isolated shallow lookup took %0d cycles, expected 5", k, last_latency[k]));
      end
      cycles(3);
    end
    $display("FIGURE deep_latency_cycles %0d", worst);
    if (slow > 0) begin
      fail($sformatf("%0d of 32 isolated deep lookups missed cycle 13, first %s", slow, first_slow));
    end
  endtask

  // Half the lookups deep on scrambled banks, one INSTALL every 1,000 cycles.
  task automatic run_throughput();
    int start_count[PIPES];
    int end_count[PIPES];
    real lowest;
    int window;
    start_run(16'h2000);
    load_common(2, 16);
    ring.enable();
    ring.sync();
    cycles(20);
    measure_latency();

    for (int step = 0; step < 6000; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k, step, 2, 16));
      end
    end
    cycles(400);
    window = 4000;
    @(negedge core_clk);
    snapshot(start_count);
    fork
      begin
        repeat (window) @(negedge core_clk);
        snapshot(end_count);
      end
      begin
        real window_start;
        window_start = $realtime;
        for (int update = 0; update < 4; update++) begin
          while ($realtime < window_start + (500.0 + 1000.0 * update) * period_ns) begin
            @(posedge core_clk);
          end
          put_deep(deep_index(update, 0), pointer_of(update, 8'h80), standard_bucket(12'(12'hA00 + 12'h40 * update)));
        end
      end
    join
    lowest = 1.0;
    for (int k = 0; k < PIPES; k++) begin
      real rate;
      rate = real'(end_count[k] - start_count[k]) / real'(window);
      $display("pipe %0d accepted %0d lookups in %0d cycles (%0.4f per cycle)", k, end_count[k] - start_count[k], window, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE lookup_rate %0.4f", lowest);
    stop_traffic();
    ring.sync();

    // identical address streams on all four pipes
    for (int step = 0; step < 3000; step++) begin
      logic [31:0] addr;
      addr = mixed_address(9, step, 2, 16);
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, addr);
      end
    end
    cycles(300);
    window = 2000;
    @(negedge core_clk);
    snapshot(start_count);
    repeat (window) @(negedge core_clk);
    snapshot(end_count);
    lowest = 1.0;
    for (int k = 0; k < PIPES; k++) begin
      real rate;
      rate = real'(end_count[k] - start_count[k]) / real'(window);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("identical streams: lowest pipe rate %0.4f lookups per cycle", lowest);
    drain(6000);
    finish_run();
  endtask

  // Locality workload. Sixteen deep entries in each bank share two buckets
  // of that bank, and sixteen L1 words hold shallow routes.
  function automatic int locality_deep_index(int bank, int number);
    return entry_at((bank + number / 4) % 8, 8'hA0 + 4 * bank + number / 4, number % 4);
  endfunction

  function automatic int locality_shallow_word(int number);
    return (entry_at(number % 8, 8'hC0 + number / 8, 0)) >> 2;
  endfunction

  task automatic load_locality();
    for (int bank = 0; bank < 8; bank++) begin
      for (int copy = 0; copy < 2; copy++) begin
        ring.bucket_write(pointer_of(bank, 8'h30 + copy), standard_bucket(bucket_base(bank, copy)));
      end
      for (int number = 0; number < 16; number += 4) begin
        logic [63:0] data;
        for (int entry = 0; entry < 4; entry++) begin
          data[16*entry +: 16] = deep_entry(3'(bank), 8'(8'h30 + entry % 2));
        end
        shadow[locality_deep_index(bank, number) >> 2] = data;
        ring.l1_write(locality_deep_index(bank, number) >> 2, data);
      end
    end
    for (int number = 0; number < 16; number++) begin
      logic [63:0] data;
      for (int entry = 0; entry < 4; entry++) begin
        data[16*entry +: 16] = route_entry(12'(12'hD00 + 4 * number + entry));
      end
      shadow[locality_shallow_word(number)] = data;
      ring.l1_write(locality_shallow_word(number), data);
    end
  endtask

  // Updates touch words and buckets that no lookup of the workload reads.
  task automatic locality_update(int number);
    int bank;
    bank = number % 8;
    case (number % 3)
      0: put_entry(entry_at(bank, 8'hE0 + number / 8, number % 4), route_entry(12'(12'h700 + number)));
      1: ring.bucket_write(pointer_of(bank, 8'h80 + number / 8), standard_bucket(12'(12'hA00 + 12'h10 * number)));
      default: put_deep(entry_at(bank, 8'hF0 + number / 8, number % 4), pointer_of(bank, 8'h90 + number / 8),
                        standard_bucket(12'(12'hB00 + 12'h10 * number)));
    endcase
  endtask

  // All four pipes get one stream. A lookup repeats the one before it with
  // probability 1/8, and is otherwise deep or shallow with equal odds, on a
  // uniform bank.
  task automatic run_locality();
    int start_count[PIPES];
    int end_count[PIPES];
    int window;
    int deep;
    int repeated;
    logic [31:0] state;
    logic [31:0] address;
    bit deep_step;
    real lowest;
    start_run(16'hC000);
    load_locality();
    ring.enable();
    ring.sync();
    cycles(20);

    window = 30000;
    state = 32'h5EED_1234;
    address = '0;
    deep_step = 1'b0;
    deep = 0;
    repeated = 0;
    for (int step = 0; step < window + 1500; step++) begin
      state = scramble(state);
      if (step > 0 && state[2:0] == 3'd0) begin
        repeated++;
      end else if (state[3]) begin
        deep_step = 1'b1;
        address = address_of(locality_deep_index(int'(state[6:4]), int'(state[10:7])), standard_suffix(int'(state[31:16] % 5)));
      end else begin
        deep_step = 1'b0;
        address = address_of(4 * locality_shallow_word(int'(state[7:4])) + int'(state[9:8]), state[31:13]);
      end
      deep += int'(deep_step);
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, address);
      end
    end
    $display("locality stream: %0d lookups, %0.3f deep, %0.3f repeated", window + 1500,
             real'(deep) / real'(window + 1500), real'(repeated) / real'(window + 1500));

    cycles(400);
    @(negedge core_clk);
    snapshot(start_count);
    fork
      begin
        repeat (window) @(negedge core_clk);
        snapshot(end_count);
      end
      begin
        real window_start;
        window_start = $realtime;
        for (int update = 0; update < window / 1000; update++) begin
          while ($realtime < window_start + (500.0 + 1000.0 * update) * period_ns) begin
            @(posedge core_clk);
          end
          locality_update(update);
        end
      end
    join
    lowest = 1.0;
    for (int k = 0; k < PIPES; k++) begin
      real rate;
      rate = real'(end_count[k] - start_count[k]) / real'(window);
      $display("pipe %0d accepted %0d lookups in %0d cycles (%0.4f per cycle)", k, end_count[k] - start_count[k], window, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE lookup_rate %0.4f", lowest);
    if (lowest < 0.992) begin
      fail($sformatf("lowest pipe rate %0.4f lookups per cycle on identical streams with repeats, below 0.992", lowest));
    end
    stop_traffic();
    ring.sync();
    finish_run();
  endtask

  // Virus vector set

  localparam string VIRUS_TABLE = "tests/cases/virus_table.txt";
  localparam string VIRUS_LOOKUPS = "tests/cases/virus_lookups.txt";
  localparam int VIRUS_PACKETS = 3 + 8 * PIPES;

  // the lines of a case file that are not comments, split into words
  task automatic read_case(string path, ref string fields[$][$]);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      string words[$];
      string word;
      word = "";
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line[i] inside {" ", "\t", "\n", "\r"}) begin
          if (word.len() > 0) begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, line.substr(i, i)};
        end
      end
      if (words.size() > 0 && words[0].substr(0, 1) != "//") begin
        fields.push_back(words);
      end
    end
    $fclose(file);
  endtask

  function automatic int packet_length(logic [3:0] opcode);
    case (opcode)
      OP_L1_WRITE: return 7;
      OP_BUCKET_WRITE: return 19;
      OP_SET_SEQUENCE, OP_CLEAR, OP_ENABLE: return 2;
      default: return 0;
    endcase
  endfunction

  // Every packet of the file is sent as the ring master's own command, whose
  // words must then equal the file's, sequence numbers included.
  task automatic load_virus_table();
    string packets[$][$];
    read_case(VIRUS_TABLE, packets);
    if (packets.size() != VIRUS_PACKETS) begin
      fail($sformatf("%s holds %0d packets, expected %0d", VIRUS_TABLE, packets.size(), VIRUS_PACKETS));
    end
    foreach (packets[p]) begin
      logic [15:0] words[$];
      logic [3:0] opcode;
      logic [255:0] data;
      foreach (packets[p][i]) begin
        words.push_back(16'(packets[p][i].atohex()));
      end
      opcode = words[0][15:12];
      if (packet_length(opcode) == 0 || words.size() != packet_length(opcode)) begin
        fail($sformatf("%s packet %0d: %0d words with opcode %0d", VIRUS_TABLE, p, words.size(), opcode));
        return;
      end
      data = '0;
      for (int i = 3; i < words.size(); i++) begin
        data[16*(i-3) +: 16] = words[i];
      end
      case (opcode)
        OP_SET_SEQUENCE: ring.set_sequence(words[1]);
        OP_CLEAR: begin
          ring.clear();
          ring.sync();
          shadow.delete();
        end
        OP_BUCKET_WRITE: ring.bucket_write(int'(words[2]), data);
        OP_L1_WRITE: ring.l1_write(int'(words[2]), data[63:0]);
        default: ring.enable();
      endcase
      if (opcode != OP_SET_SEQUENCE && ring.log_words[ring.last_order()] != words) begin
        fail($sformatf("%s packet %0d (sequence %04h) differs from the command sent (sequence %04h)", VIRUS_TABLE, p,
                       words[1], ring.log_words[ring.last_order()][1]));
      end
      if (opcode == OP_L1_WRITE) begin
        shadow[int'(words[2])] = data[63:0];
      end
    end
  endtask

  // Four lookups a pipe. Each must reach a deep entry, the four pipes must
  // read four distinct banks in every cycle, and the address must change in
  // at least 31 bits from one lookup to the next.
  task automatic load_virus_lookups(ref logic [31:0] addresses[PIPES][4], ref logic [11:0] tags[PIPES][4]);
    string lines[$][$];
    int count[PIPES];
    count = '{default: 0};
    read_case(VIRUS_LOOKUPS, lines);
    foreach (lines[n]) begin
      int pipe;
      pipe = lines[n][0].atoi();
      if (lines[n].size() != 3 || pipe < 0 || pipe >= PIPES || count[pipe] == 4) begin
        fail($sformatf("%s: lookup line %0d is not a pipe, an address and a tag, or is a fifth one for its pipe",
                       VIRUS_LOOKUPS, n));
        continue;
      end
      addresses[pipe][count[pipe]] = 32'(lines[n][1].atohex());
      tags[pipe][count[pipe]] = 12'(lines[n][2].atohex());
      count[pipe]++;
    end
    for (int step = 0; step < 4; step++) begin
      logic [7:0] banks;
      banks = '0;
      for (int k = 0; k < PIPES; k++) begin
        logic [15:0] entry;
        logic [31:0] address;
        if (count[k] != 4) begin
          fail($sformatf("%s holds %0d lookups for pipe %0d, expected 4", VIRUS_LOOKUPS, count[k], k));
          return;
        end
        address = addresses[k][step];
        entry = 16'h0;
        if (shadow.exists(int'(address[31:21]))) begin
          entry = shadow[int'(address[31:21])][16*int'(address[20:19]) +: 16];
        end
        if (!entry[15]) begin
          fail($sformatf("virus lookup %08h of pipe %0d does not reach a deep entry", address, k));
        end
        banks[entry[10:8]] = 1'b1;
        if ($countones(address ^ addresses[k][(step + 3) % 4]) < 31) begin
          fail($sformatf("virus lookup %08h of pipe %0d changes only %0d address bits", address, k,
                         $countones(address ^ addresses[k][(step + 3) % 4])));
        end
      end
      if ($countones(banks) != PIPES) begin
        fail($sformatf("virus lookups %0d read banks %08b, not four distinct ones", step, banks));
      end
    end
  endtask

  // Port values at every core edge of the steady window, with +vectors. The
  // window opens and closes on falling edges, so that it holds the edges
  // after its start up to its end.
  bit vector_window = 1'b0;
  int vector_cycle = 0;

  always @(posedge core_clk) begin
    if (vector_window && $test$plusargs("vectors")) begin
      string line;
      vector_cycle++;
      line = $sformatf("VECTOR %0d %0.3f %b %b %b", vector_cycle, $realtime, core_rst_n, ring_rst_n, scan_en);
      for (int k = 0; k < PIPES; k++) begin
        line = {line, $sformatf(" %b %08h %03h %b %b %03h %03h %b", p_req_valid[k], p_req_addr[k], p_req_tag[k],
                                p_req_ready[k], p_rsp_valid[k], p_rsp_hop[k], p_rsp_tag[k], p_rsp_miss[k])};
      end
      line = {line, $sformatf(" %b %04h %b %04h", ring_in_valid, ring_in_data, ring_out_valid, ring_out_data)};
      $display("%s", line);
    end
  end

  // Pipe k cycles through A, ~A, B and ~B on banks k and k+4, rows r and ~r,
  // as the vector set in tests/cases gives them.
  task automatic run_virus();
    logic [31:0] addresses[PIPES][4];
    logic [11:0] tags[PIPES][4];
    real start_ns;
    int start_count[PIPES];
    release_resets();
    load_virus_table();
    ring.sync();
    load_virus_lookups(addresses, tags);
    if (failures > 0) begin
      finish_run();
    end
    cycles(20);

    for (int step = 0; step < 3400; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_tagged(k, addresses[k][step % 4], tags[k][step % 4]);
      end
    end
    cycles(200);
    start_ns = $realtime;
    snapshot(start_count);
    fork
      begin
        @(negedge core_clk);
        vector_window = 1'b1;
        repeat (3000) @(negedge core_clk);
        vector_window = 1'b0;
      end
    join_none
    cycles(3000);
    for (int k = 0; k < PIPES; k++) begin
      $display("virus: pipe %0d accepted %0d lookups in 3000 cycles", k, accepted[k] - start_count[k]);
    end
    $display("FIGURE virus_from_ns %0.1f", start_ns);
    $display("FIGURE virus_to_ns %0.1f", $realtime);
    drain(2000);
    for (int k = 0; k < PIPES; k++) begin
      if (deep_accepted[k] != presented[k] || presented[k] != 3400) begin
        fail($sformatf("virus: pipe %0d had %0d deep results of %0d, expected 3400 deep", k, deep_accepted[k],
                       presented[k]));
      end
    end
    finish_run();
  endtask

  task automatic run_ordering();
    int moving;
    int old_pointer;
    int new_pointer;
    int filler[4];
    start_run(16'h3000);
    moving = entry_at(5, 8'h21, 1);
    put_entry(moving, route_entry(12'h111));
    for (int j = 0; j < 4; j++) begin
      filler[j] = entry_at(j, 8'h44, j);
      put_deep(filler[j], pointer_of(5, 8'h40 + j), standard_bucket(12'(12'h400 + 12'h10 * j)));
    end
    ring.bucket_write(pointer_of(5, 8'h11), standard_bucket(12'h600));
    ring.enable();
    ring.sync();

    // four-copy flips and an INSTALL under the same address on every pipe
    for (int step = 0; step < 1200; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, address_of(moving, standard_suffix(step)));
      end
    end
    cycles(50);
    ready_agreement = 1'b1;
    put_entry(moving, route_entry(12'h112));
    cycles(50);
    put_entry(moving, route_entry(12'h113));
    cycles(50);
    ready_agreement = 1'b0;
    put_deep(moving, pointer_of(2, 8'h33), standard_bucket(12'h700));
    cycles(150);
    put_entry(moving, route_entry(12'h222));
    cycles(100);
    put_deep(moving, pointer_of(5, 8'h10), standard_bucket(12'h500));
    drain(3000);
    ring.sync();

    // Reuse of a freed bucket behind a full request FIFO: every lookup goes to
    // bank 5, the entry moves away, and its old bucket is rewritten at once.
    old_pointer = pointer_of(5, 8'h10);
    new_pointer = pointer_of(5, 8'h11);
    for (int step = 0; step < 1500; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        if (step % 2 == 0) begin
          push_lookup(k, address_of(moving, standard_suffix(step / 2)));
        end else begin
          push_lookup(k, address_of(filler[(step / 2) % 4], standard_suffix(step / 8)));
        end
      end
    end
    cycles(400);
    hold_sequencer();
    point_at(moving, new_pointer);
    ring.bucket_write(old_pointer, standard_bucket(12'hB00));
    if (ring.drops_by_reason[2] != 0) begin
      fail("the L1 WRITE and bucket reuse did not fit in the command FIFO");
    end
    release_sequencer();
    cycles(200);
    hold_sequencer();
    point_at(moving, old_pointer);
    ring.bucket_write(new_pointer, standard_bucket(12'hC00));
    release_sequencer();
    cycles(300);
    point_at(moving, new_pointer);
    drain(8000);
    ring.sync();
    if (max_bank_wait < 40) begin
      fail($sformatf("bank-5 backlog reached only %0d cycles, too short to test the drain wait", max_bank_wait));
    end
    finish_run();
  endtask

  task automatic run_conflicts();
    int start_count[PIPES];
    int end_count[PIPES];
    int total;
    int entries[PIPES][2];
    start_run(16'h4000);
    for (int k = 0; k < PIPES; k++) begin
      for (int j = 0; j < 2; j++) begin
        entries[k][j] = entry_at(k * 2 + j, 8'h0C, j * 2);
        put_deep(entries[k][j], pointer_of(3, 2 * k + j), standard_bucket(12'(12'h300 + 12'h10 * (2 * k + j))));
      end
    end
    load_common(1, 4);
    ring.enable();
    ring.sync();

    // every pipe on bank 3: one grant a cycle, shared round-robin
    for (int step = 0; step < 1400; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, address_of(entries[k][step % 2], standard_suffix(step + k)));
      end
    end
    cycles(300);
    @(negedge core_clk);
    snapshot(start_count);
    repeat (1000) @(negedge core_clk);
    snapshot(end_count);
    total = 0;
    for (int k = 0; k < PIPES; k++) begin
      total += end_count[k] - start_count[k];
      $display("bank 3 shared: pipe %0d accepted %0d in 1000 cycles", k, end_count[k] - start_count[k]);
      if (end_count[k] - start_count[k] < 200) begin
        fail($sformatf("pipe %0d got %0d of 1000 bank-3 grants, round-robin gives about 250", k, end_count[k] - start_count[k]));
      end
    end
    if (total < 900) begin
      fail($sformatf("bank 3 granted %0d requests in 1000 cycles", total));
    end
    drain(8000);

    // the same address on every pipe, deep and shallow
    for (int step = 0; step < 300; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, (step % 3 == 2) ? shallow_address(step % 4, 32'(step)) : deep_address(step % 8, 0, 32'(step)));
      end
    end
    drain(3000);

    // Shallow results behind deep ones that wait on a shared bank.
    for (int step = 0; step < 400; step++) begin
      push_lookup(0, deep_address(0, 0, 32'(step)));
      push_lookup(1, (step % 2 == 0) ? shallow_address(1, 32'(step)) : deep_address(0, 0, 32'(step + 1)));
      push_lookup(2, (step % 3 == 0) ? deep_address(0, 0, 32'(step + 2)) : shallow_address(2, 32'(step)));
      push_lookup(3, deep_address(1, 0, 32'(step)));
    end
    drain(4000);

    // A full reorder buffer: pipe 2 sends one deep lookup in three to bank 0, where three
    // other pipes keep deep lookups waiting, so its shallow results queue behind its deep
    // ones until 32 lookups are in flight and ready falls.
    max_pending[2] = 0;
    for (int step = 0; step < 400; step++) begin
      push_lookup(0, deep_address(0, 0, 32'(step + 3)));
      push_lookup(1, deep_address(0, 0, 32'(step + 4)));
      push_lookup(2, (step % 3 == 0) ? deep_address(0, 0, 32'(step + 5)) : shallow_address(2, 32'(step + 1)));
      push_lookup(3, deep_address(0, 0, 32'(step + 6)));
    end
    drain(4000);
    $display("full reorder buffer: pipe 2 had at most %0d lookups in flight", max_pending[2]);
    if (max_pending[2] != MAX_IN_FLIGHT) begin
      fail($sformatf("pipe 2 had at most %0d lookups in flight, expected the reorder buffer's %0d",
                     max_pending[2], MAX_IN_FLIGHT));
    end
    finish_run();
  endtask

  task automatic run_core_reset();
    int word_entry;
    int landed;
    int lost;
    longint reference_ps;
    int slot_edge;
    start_run(16'h5000);
    load_common(1, 8);
    ring.enable();
    ring.sync();

    // reset in mid-traffic, with ring traffic while the core is held
    for (int step = 0; step < 900; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 20, step, 1, 8));
      end
    end
    cycles(150);
    fork
      pulse_core_reset(150);
      begin
        logic [15:0] next_sequence;
        repeat (6) @(posedge ring_clk);
        next_sequence = ring.sequence_of(ring.last_order() + 1);
        ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, next_sequence, 16'(shallow_index(0) >> 2),
                         16'h4DEF, 16'h4DEF, 16'h4DEF, 16'h4DEF});
        if (ring.last_outcome != ring.DROPPED || ring.last_reason != 3) begin
          fail($sformatf("command during core reset came back %04h, expected a drop with reason 3", ring.last_header));
        end
        ring.send_wait('{16'h1010, 16'h0000, 16'h0000, 16'h1111, 16'h2222, 16'h3333, 16'h4444});
        ring.poll(2);
      end
    join
    // a lookup waits at the port from the first cycle after release
    cycles(200);
    ring.enable();
    ring.sync();
    drain(4000);
    for (int k = 0; k < PIPES; k++) begin
      expect_register(REG_RSP_COUNT + 8'(k), 16'(presented[k]), $sformatf("RSP_COUNT %0d", k));
    end

    // reset while commands are waiting and executing
    for (int step = 0; step < 600; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 30, step, 1, 8));
      end
    end
    cycles(50);
    fork
      begin
        put_entry(shallow_index(1), route_entry(12'h801));
        ring.bucket_write(pointer_of(3, 8'h10), standard_bucket(12'hD00));
        put_deep(deep_index(4, 0), pointer_of(4, 8'h90), standard_bucket(12'hE00));
        put_entry(shallow_index(2), route_entry(12'h802));
      end
      begin
        cycles(110);
        pulse_core_reset(5);
      end
    join
    ring.enable();
    ring.sync();
    drain(4000);

    // Find the write slot of an L1 WRITE, in core edges after the first one
    // that follows the ring edge writing the packet's last word.
    word_entry = entry_at(6, 8'h55, 0);
    for (int entry = 0; entry < 4; entry++) begin
      put_entry(word_entry + entry, route_entry(12'(12'h300 + entry)));
    end
    ring.sync();
    for (int step = 0; step < 400; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, shallow_address(k, 32'(step)));
      end
    end
    cycles(50);
    slot_times.delete();
    ready_agreement = 1'b1;
    fork
      put_entry(word_entry, route_entry(12'h310));
      last_word_edge(7, reference_ps);
    join
    cycles(100);
    ready_agreement = 1'b0;
    slot_edge = 12;
    if (slot_times.size() != 1) begin
      fail($sformatf("%0d write slots seen for one L1 WRITE", slot_times.size()));
    end else begin
      slot_edge = edges_after(reference_ps, slot_times[0]);
    end
    $display("write slot at core edge %0d after the L1 WRITE's last word", slot_edge);
    stop_traffic();

    // DR-3: the core domain enters reset at the fourth edge after it first
    // samples core_rst_n low, and we put that edge at every position from five
    // before the slot edge to four after it. LAST_SEQ moves at the slot edge,
    // so the write is lost when the reset comes at or before it and lands in
    // all four copies when it comes later.
    landed = 0;
    lost = 0;
    for (int position = -5; position <= 4; position++) begin
      logic [15:0] after;
      int write_order;
      bit done;
      slot_times.delete();
      fork
        put_entry(word_entry + (position & 3), route_entry(12'(12'h400 + 12'h10 * (position + 5) + (position & 3))));
        begin
          longint first_edge_ps;
          last_word_edge(7, first_edge_ps);
          sample_reset_at(first_edge_ps + (slot_edge + position - 4) * period_ps);
          cycles(12);
          if (position >= 2 && (slot_times.size() != 1 || edges_after(first_edge_ps, slot_times[0]) != slot_edge)) begin
            fail($sformatf("%0d write slots seen, the first at core edge %0d instead of %0d", slot_times.size(),
                           slot_times.size() > 0 ? edges_after(first_edge_ps, slot_times[0]) : -1, slot_edge));
          end
        end
      join
      write_order = ring.last_order();
      cycles(30);
      ring.read_register(REG_LAST_SEQ, after);
      done = after == ring.sequence_of(write_order);
      $display("DR-3 reset entering %0d edges after the slot edge: L1 WRITE %s", position, done ? "landed" : "lost");
      if (done != (position > 0)) begin
        fail($sformatf("L1 WRITE %s with the core reset %0d edges after its slot edge", done ? "landed" : "was lost", position));
      end
      if (done) begin
        landed++;
      end else begin
        lost++;
        command_lost[write_order] = 1'b1;
        ring.abandon();
      end
      ring.enable();
      ring.sync();
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        for (int entry = 0; entry < 4; entry++) begin
          for (int k = 0; k < PIPES; k++) begin
            push_lookup(k, address_of(word_entry + entry, 19'(entry * 4099)));
          end
        end
      end
      drain(500);
    end
    $display("DR-3 sweep: the L1 WRITE landed %0d times and was lost %0d times", landed, lost);

    // DR-5: core resets at scrambled points of command streams
    for (int step = 0; step < 5000; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 40, step, 1, 8));
      end
    end
    for (int round = 0; round < 4; round++) begin
      int hold;
      int resent_before;
      resent_before = ring.resent;
      hold = 40 + int'(scramble(32'(round + 77)) % 32'd600);
      fork
        begin
          case (round)
            0: begin
              put_deep(deep_index(5, 0), pointer_of(5, 8'h91), standard_bucket(12'hE10));
              point_at(deep_index(6, 0), pointer_of(5, 8'h91));
              ring.bucket_write(pointer_of(6, 8'h10), standard_bucket(12'hE20));
              point_at(deep_index(6, 0), pointer_of(6, 8'h10));
            end
            1: begin
              ring.clear();
              shadow.delete();
              load_common(1, 8);
            end
            2: begin
              ring.bist_start();
              shadow.delete();
              load_common(1, 8);
            end
            default: begin
              put_entry(shallow_index(3), route_entry(12'h833));
              point_at(deep_index(7, 0), pointer_of(2, 8'h10));
              ring.bucket_write(pointer_of(7, 8'h10), standard_bucket(12'hE30));
              point_at(deep_index(7, 0), pointer_of(7, 8'h10));
            end
          endcase
          ring.enable();
        end
        begin
          cycles(hold);
          pulse_core_reset(4 + round);
        end
      join
      ring.enable();
      ring.sync();
      $display("DR-5 round %0d: core reset %0d cycles into the stream, %0d commands sent again", round, hold,
               ring.resent - resent_before);
      cycles(100);
    end
    drain(8000);

    // R-4: a core reset at every word of a taken packet. The payload holds a
    // SET SEQUENCE and a CLEAR that would run if its tail became a command.
    stop_traffic();
    for (int start = 0; start <= 10; start++) begin
      logic [15:0] own_sequence;
      logic [15:0] value;
      own_sequence = ring.sequence_of(ring.last_order() + 1);
      fork
        begin
          ring.idle(4);
          ring.l1_write(entry_at(7, 8'hF0, 0) >> 2, {own_sequence, 16'h4000, 16'h0BAD, 16'h9000});
        end
        begin
          repeat (start) @(posedge ring_clk);
          pulse_core_reset(4);
        end
      join
      ring.idle(6);
      ring.read_register(REG_LAST_SEQ, value);
      if (value == 16'h0BAD) begin
        fail($sformatf("payload taken as SET SEQUENCE after a core reset %0d ring edges into a packet", start));
      end
      ring.enable();
      ring.sync();
    end
    for (int number = 0; number < 8; number++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, shallow_address(number, 32'(k)));
        push_lookup(k, deep_address(number, 0, 32'(k + number)));
      end
    end
    drain(1000);

    // R-5: short resets with the command FIFO empty must not replay old words.
    ring.set_sequence(16'h5A00);
    ring.enable();
    put_entry(shallow_index(4), route_entry(12'h844));
    ring.sync();
    for (int round = 0; round < 2; round++) begin
      cycles(50);
      pulse_core_reset(round == 0 ? 3 : 6);
      cycles(60);
      ring.poll(2);
      if (ring.answers.size() != 0) begin
        fail($sformatf("%0d READ results appeared after a short core reset", ring.answers.size()));
        ring.answers.delete();
      end
      expect_register(REG_LAST_SEQ, ring.sequence_of(ring.last_order()), "LAST_SEQ after a short core reset");
      expect_register(REG_SEQ_ERRORS, 16'h0000, "SEQ_ERRORS after a short core reset");
      expect_register(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after a short core reset");
      expect_register(REG_STATUS, 16'h0000, "STATUS after a short core reset");
      ring.enable();
      ring.sync();
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, shallow_address(4, 32'(k)));
        push_lookup(k, deep_address(k, 0, 32'(k)));
      end
      drain(500);
    end
    finish_run();
  endtask

  task automatic run_ring_reset();
    int start_count[PIPES];
    int end_count[PIPES];
    int crafted;
    int span;
    start_run(16'h6000);
    load_common(1, 8);
    ring.enable();
    ring.sync();

    // Ring reset under shallow traffic: every offer is still taken.
    for (int step = 0; step < 600; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, shallow_address((step + k) % 8, 32'(step)));
      end
    end
    cycles(100);
    @(negedge core_clk);
    snapshot(start_count);
    fork
      pulse_ring_reset(6);
      begin
        span = 0;
        repeat (60) begin
          @(negedge core_clk);
          span++;
        end
        snapshot(end_count);
      end
    join
    for (int k = 0; k < PIPES; k++) begin
      if (end_count[k] - start_count[k] != span) begin
        fail($sformatf("pipe %0d accepted %0d lookups in %0d cycles around a ring reset", k, end_count[k] - start_count[k], span));
      end
    end
    drain(2000);
    ring.sync();

    // A packet that starts in the first ring cycle after release is discarded.
    for (int round = 0; round < 2; round++) begin
      logic [15:0] next_sequence;
      next_sequence = ring.sequence_of(ring.last_order() + 1);
      fork
        pulse_ring_reset(5);
        begin
          repeat (5) @(posedge ring_clk);
          if (round == 0) begin
            ring.send_wait('{{OP_SET_SEQUENCE, 4'b0000, 4'd0, 4'd0}, 16'h0BAD});
          end else begin
            ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, next_sequence, 16'(shallow_index(5) >> 2),
                             16'h4BAD, 16'h4BAD, 16'h4BAD, 16'h4BAD});
          end
          if (ring.last_outcome != ring.LOST) begin
            fail("a packet starting in the first ring cycle after reset was handled");
          end
        end
      join
      ring.idle(4);
      expect_register(REG_LAST_SEQ, ring.sequence_of(ring.last_order()), "LAST_SEQ after a packet at ring release");
    end

    // Ring resets of the minimum length, shorter ones, and short ones right
    // after another. The command FIFO's own reset outlasts the node's, so the
    // first packet that the node can handle after each of them is dropped
    // with reason 3, or lost while the node resynchronizes. A short reset that
    // comes while the FIFOs still finish the handshake of the one before must
    // not be lost.
    for (int round = 0; round < 6; round++) begin
      int first_length[6] = '{3, 2, 1, 3, 3, 3};
      int second_length[6] = '{0, 0, 0, 1, 2, 1};
      int spacing[6] = '{0, 0, 0, 0, 0, 1};
      logic [15:0] value;
      ring.idle(20);
      pulse_ring_reset(first_length[round]);
      if (second_length[round] > 0) begin
        repeat (spacing[round]) @(negedge ring_clk);
        pulse_ring_reset(second_length[round]);
      end
      repeat (2) @(negedge ring_clk);
      ring.send_wait('{{OP_READ, 4'b0000, 4'd0, 4'd0}, {8'h00, REG_ID}});
      if (ring.last_outcome == ring.TAKEN) begin
        fail($sformatf("READ taken right after a ring reset of %0d cycles%s", first_length[round],
                       second_length[round] > 0 ? $sformatf(" and one of %0d", second_length[round]) : ""));
      end
      ring.idle(20);
      expect_register(REG_ID, 16'h4C50, "ID after short ring resets");
    end

    // DR-4 and R-4: ring reset at every word of a local and of a passing
    // packet. The payload holds a SET SEQUENCE and a CLEAR that would run if
    // a tail were taken for a packet.
    crafted = entry_at(7, 8'hF0, 0) >> 2;
    for (int passing = 0; passing < 2; passing++) begin
      int cut;
      cut = 0;
      for (int start = 0; start <= 10; start++) begin
        logic [15:0] own_sequence;
        logic [63:0] payload;
        logic [15:0] value;
        int result;
        own_sequence = ring.sequence_of(ring.last_order() + 1);
        payload = {own_sequence, 16'h4000, 16'h0BAD, 16'h9000};
        // The packet's header is sampled five ring edges after the fork, and
        // the node enters reset three to five edges after the pulse starts.
        fork
          begin
            ring.idle(4);
            if (passing == 0) begin
              ring.l1_write(crafted, payload);
            end else begin
              ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd2, 4'd0}, own_sequence, 16'(crafted),
                               16'h9000, 16'h0BAD, 16'h4000, own_sequence});
            end
            result = ring.last_outcome;
          end
          begin
            repeat (start) @(posedge ring_clk);
            pulse_ring_reset(3);
          end
        join
        ring.idle(6);
        ring.read_register(REG_LAST_SEQ, value);
        if (value == 16'h0BAD) begin
          fail($sformatf("payload taken as SET SEQUENCE after a ring reset %0d edges into a packet", start));
        end
        if (passing == 0 && result == ring.LOST && value == own_sequence) begin
          fail($sformatf("L1 WRITE cut by a ring reset %0d edges into it executed", start));
        end
        if (passing == 1 && value == own_sequence) begin
          fail($sformatf("passing packet executed after a ring reset %0d edges into it", start));
        end
        if (result == ring.LOST) begin
          cut++;
        end
        ring.sync();
      end
      $display("DR-4 %s packet: lost to the ring reset in %0d of 11 positions", passing == 1 ? "passing" : "local", cut);
    end
    expect_register(REG_SEQ_ERRORS, 16'h0000, "SEQ_ERRORS after ring resets");
    ring.sync();
    for (int number = 0; number < 8; number++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, shallow_address(number, 32'(k)));
        push_lookup(k, deep_address(number, 0, 32'(k + number)));
      end
    end
    drain(1000);

    // undefined opcodes, local and passing
    for (int i = 0; i < 7; i++) begin
      logic [3:0] opcode;
      opcode = (i == 0) ? 4'd0 : 4'(9 + i);
      ring.send_wait('{{opcode, 4'b0000, 4'd0, 4'd0}, 16'h0001});
      if (ring.last_outcome != ring.DROPPED || ring.last_reason != 1) begin
        fail($sformatf("undefined opcode %0d came back %04h", opcode, ring.last_header));
      end
      ring.send_wait('{{opcode, 4'b0000, 4'd3, 4'd0}, 16'h0001});
    end

    // A burst behind BIST START overflows the command FIFO and is replayed.
    ring.bist_start();
    shadow.delete();
    for (int round = 0; round < 3; round++) begin
      load_common(1, 8);
    end
    ring.enable();
    ring.sync();
    $display("burst behind BIST START: %0d packets dropped with reason 2", ring.drops_by_reason[2]);
    for (int step = 0; step < 100; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 50, step, 1, 8));
      end
    end
    drain(2000);
    finish_run();
  endtask

  // Reset pairs. Two short resets of one domain come close together, and a
  // READ of ID or an L1 WRITE reaches the unit at a swept offset after the
  // second. A packet that comes back taken must execute.
  int probe_taken;
  int probe_dropped;
  int probe_lost;
  int probe_excused;
  int probe_missed;
  logic [15:0] probe_sequence;

  localparam int PROBE_WORD = 11'h5D3;

  task automatic drive_probe(bit sequenced, longint header_ps);
    if (header_ps - 1000 > now_ps()) begin
      #(real'(header_ps - 1000 - now_ps()) / 1000.0);
    end
    if (sequenced) begin
      ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, probe_sequence + 16'd1, 16'(PROBE_WORD),
                       route_entry(12'hE01), route_entry(12'hE02), route_entry(12'hE03), route_entry(12'hE04)});
    end else begin
      ring.send_wait('{{OP_READ, 4'b0000, 4'd0, 4'd0}, {8'h00, REG_ID}});
    end
  endtask

  // A header that the node samples in the first three ring cycles of a core
  // reset may be taken and lost, as the interface allows.
  task automatic judge_probe(bit sequenced, longint header_ps, bit loss_allowed, string label);
    int outcome;
    int reason;
    longint sample_ps;
    bit excused;
    bit executed;
    outcome = ring.last_outcome;
    reason = ring.last_reason;
    sample_ps = longint'(ring.head_time * 1000.0);
    if (sample_ps != header_ps + 2000) begin
      fail($sformatf("%s: header sampled at %0.3f ns, expected %0.3f ns", label, ring.head_time, real'(header_ps + 2000) / 1000.0));
    end
    excused = sample_ps - longint'(ring.core_fall_time * 1000.0) <= 12000;

    case (outcome)
      ring.TAKEN: probe_taken++;
      ring.DROPPED: begin
        probe_dropped++;
        if (reason != 3) begin
          fail($sformatf("%s: dropped with reason %0d", label, reason));
        end
      end
      ring.LOST: begin
        probe_lost++;
        if (!loss_allowed) begin
          fail($sformatf("%s: packet lost on the ring", label));
        end
      end
      default: fail($sformatf("%s: packet passed by the unit", label));
    endcase
    if (outcome != ring.TAKEN) begin
      ring.idle(12);
      return;
    end

    // execution
    if (sequenced) begin
      logic [15:0] value;
      ring.idle(10);
      ring.read_register(REG_LAST_SEQ, value);
      executed = value == probe_sequence + 16'd1;
      if (!executed && value != probe_sequence) begin
        fail($sformatf("%s: LAST_SEQ reads %04h, expected %04h or %04h", label, value, probe_sequence, probe_sequence + 16'd1));
      end
      probe_sequence = value;
    end else begin
      ring.idle(8);
      for (int round = 0; round < 12 && ring.answers.size() == 0; round++) begin
        ring.poll(1);
      end
      executed = ring.answers.size() > 0;
      if (ring.answers.size() > 1 || (executed && ring.answers[0] != {REG_ID, 16'h4C50})) begin
        fail($sformatf("%s: %0d READ results, the first %06h", label, ring.answers.size(), ring.answers[0]));
      end
      ring.answers.delete();
    end
    if (!executed && excused) begin
      probe_excused++;
    end else if (!executed) begin
      probe_missed++;
      $display("%s: %s taken, header sampled %0.1f ns after core_rst_n fell, not executed", label,
               sequenced ? "L1 WRITE" : "READ", real'(sample_ps) / 1000.0 - ring.core_fall_time);
    end
  endtask

  function automatic void clear_tally();
    probe_taken = 0;
    probe_dropped = 0;
    probe_lost = 0;
    probe_excused = 0;
    probe_missed = 0;
  endfunction

  task automatic report_tally(string family, int cases);
    $display("%s: %0d cases, %0d taken, %0d dropped, %0d lost on the ring, %0d taken and lost in the first ring cycles of a reset",
             family, cases, probe_taken, probe_dropped, probe_lost, probe_excused);
    if (probe_missed > 0) begin
      fail($sformatf("%s: %0d of %0d taken packets did not execute", family, probe_missed, probe_taken));
    end
  endtask

  // Core resets of three cycles, with gap and offset in core cycles. The
  // header comes offset to offset + 1 cycles after the second reset ends.
  task automatic core_pair(int gap, int offset, bit sequenced);
    longint header_ps;
    longint start_ps;
    real first_rise;
    real second_rise;
    header_ps = ring_fall_ps + 4000 * (3 + (6 + gap + offset) * period_ps / 4000);
    start_ps = header_ps - (7 + gap + offset) * period_ps;
    fork
      begin
        #(real'(start_ps - now_ps()) / 1000.0);
        pulse_core_reset(3);
        first_rise = $realtime;
        repeat (gap - 1) @(negedge core_clk);
        pulse_core_reset(3);
        second_rise = $realtime;
      end
      drive_probe(sequenced, header_ps);
    join
    judge_probe(sequenced, header_ps, 1'b0, $sformatf("core resets %0.1f ns apart, header %0.1f ns after the second",
                                                      second_rise - 2.5 - first_rise, real'(header_ps) / 1000.0 - second_rise));
  endtask

  // Ring resets of three cycles, on ring falling edges. The first starts at
  // an edge in the given fifth of the core cycle.
  task automatic ring_pair(int gap, int offset, int phase, bit sequenced);
    longint fall_ps;
    longint header_ps;
    fall_ps = ring_fall_ps + 4000;
    while ((fall_ps % period_ps) * 5 / period_ps != phase) begin
      fall_ps += 4000;
    end
    header_ps = fall_ps + 4000 * (6 + gap + offset);
    fork
      begin
        #(real'(fall_ps - 1000 - now_ps()) / 1000.0);
        pulse_ring_reset(3);
        repeat (gap - 1) @(negedge ring_clk);
        pulse_ring_reset(3);
      end
      drive_probe(sequenced, header_ps);
    join
    judge_probe(sequenced, header_ps, 1'b1, $sformatf("ring resets %0d cycles apart at core phase %0d/5, header %0d cycles after the second",
                                                      gap, phase, offset));
  endtask

  task automatic run_reset_pairs();
    int cases;
    start_run(16'hD000);
    probe_sequence = ring.sequence_of(ring.last_order());
    cycles(20);

    // core resets 9.2 to 20 ns apart, headers 0 to 20 ns after the second
    for (int sequenced = 0; sequenced < 2; sequenced++) begin
      clear_tally();
      cases = 0;
      for (int gap = 11; gap <= 24; gap++) begin
        for (int offset = 0; offset < 24; offset += 2) begin
          core_pair(gap, offset, sequenced[0]);
          cases++;
        end
      end
      report_tally(sequenced ? "core reset pairs, L1 WRITE" : "core reset pairs, READ", cases);
    end

    // After a ring reset the node takes nothing for about five ring cycles,
    // so these headers run to 28 ns after the second.
    for (int sequenced = 0; sequenced < 2; sequenced++) begin
      clear_tally();
      cases = 0;
      for (int gap = 2; gap <= 5; gap++) begin
        for (int offset = 0; offset <= 7; offset++) begin
          for (int phase = 0; phase < 5; phase++) begin
            ring_pair(gap, offset, phase, sequenced[0]);
            cases++;
          end
        end
      end
      report_tally(sequenced ? "ring reset pairs, L1 WRITE" : "ring reset pairs, READ", cases);
    end

    ring.set_sequence(probe_sequence);
    finish_run();
  endtask

  task automatic run_bist();
    start_run(16'h7000);
    check_bist();
    finish_run();
  endtask

  // a clean BIST run under traffic, and the tables and ports after it
  task automatic check_bist();
    int start_count[PIPES];
    logic [15:0] status;
    load_common(1, 8);
    ring.enable();
    ring.sync();
    for (int step = 0; step < 100; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 60, step, 1, 8));
      end
    end
    drain(2000);

    ring.bist_start();
    ring.read_register(REG_STATUS, status);
    if (status != 16'h0018) begin
      fail($sformatf("STATUS after BIST reads %04h, expected 0018 (run done and passed, pipes disabled)", status));
    end
    expect_register(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    ring.sync();
    shadow.delete();

    // BIST leaves the pipes disabled until ENABLE.
    for (int step = 0; step < 100; step++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, mixed_address(k + 70, step, 1, 8));
      end
    end
    snapshot(start_count);
    cycles(300);
    for (int k = 0; k < PIPES; k++) begin
      if (accepted[k] != start_count[k]) begin
        fail($sformatf("pipe %0d accepted lookups after BIST without ENABLE", k));
      end
    end
    ring.enable();
    ring.sync();
    drain(2000);

    // Tables are zero: every L1 entry misses, and so does every old bucket.
    for (int bank = 0; bank < 8; bank++) begin
      point_at(deep_index(bank, 0), pointer_of(bank, 8'h10));
    end
    ring.sync();
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, deep_address(bank, 0, 32'(k)));
      end
    end
    drain(1000);
    expect_register(REG_STATUS, 16'h0019, "STATUS after BIST and ENABLE");
  endtask

  // Faults planted in the macro models. Engines 0 to 3 are the partitions'
  // L1 engines and engine 4 is the banks' engine.
  typedef struct {
    int engine;
    int macro;
    bit coupling;
    int row;
    int aggressor;
    int bit_index;
    bit value;
  } planted_fault_t;

  localparam int L1_MACROS = 32;
  localparam int BANKS = 8;

  // March C- is ten operations on each of 256 words.
  localparam int MARCH_CYCLES = 2560;

  // The pipes are not ready from the start of BIST START until the queued
  // ENABLE has run. Besides the March C- run, that covers the drain check,
  // the engines' start and result registers, the sequencer and the 8 cycles
  // that ENABLE may take.
  localparam int BIST_OVERHEAD = 24;

  function automatic planted_fault_t stuck_bit(int engine, int macro, int row, int bit_index, bit value);
    return '{engine, macro, 1'b0, row, 0, bit_index, value};
  endfunction

  // With the aggressor below the victim, only the last element of March C-
  // finds it, and with word 255 as the victim only the last read of the run.
  function automatic planted_fault_t coupled_bit(int engine, int macro, int victim, int aggressor, int bit_index);
    return '{engine, macro, 1'b1, victim, aggressor, bit_index, 1'b1};
  endfunction

  task automatic plant_faults(planted_fault_t faults[$]);
    for (int number = 0; number < L1_MACROS; number++) begin
      fakeram_256x64_faults::kind[number] = fakeram_256x64_faults::NONE;
    end
    for (int number = 0; number < BANKS; number++) begin
      fakeram7_256x256_faults::kind[number] = fakeram7_256x256_faults::NONE;
    end
    foreach (faults[i]) begin
      if (faults[i].engine < PIPES) begin
        int number;
        number = 8 * faults[i].engine + faults[i].macro;
        fakeram_256x64_faults::kind[number] = faults[i].coupling ? fakeram_256x64_faults::COUPLING
                                                                 : fakeram_256x64_faults::STUCK;
        fakeram_256x64_faults::address[number] = faults[i].row;
        fakeram_256x64_faults::aggressor[number] = faults[i].aggressor;
        fakeram_256x64_faults::bit_index[number] = faults[i].bit_index;
        fakeram_256x64_faults::value[number] = faults[i].value;
      end else begin
        fakeram7_256x256_faults::kind[faults[i].macro] = faults[i].coupling ? fakeram7_256x256_faults::COUPLING
                                                                            : fakeram7_256x256_faults::STUCK;
        fakeram7_256x256_faults::address[faults[i].macro] = faults[i].row;
        fakeram7_256x256_faults::aggressor[faults[i].macro] = faults[i].aggressor;
        fakeram7_256x256_faults::bit_index[faults[i].macro] = faults[i].bit_index;
        fakeram7_256x256_faults::value[faults[i].macro] = faults[i].value;
      end
    end
  endtask

  // Every planted fault is one that March C- finds, so an engine fails when
  // one of its macros has a fault and names the lowest such macro.
  task automatic expected_bist(planted_fault_t faults[$], output logic [15:0] failed, output logic [15:0] macros);
    int lowest[5] = '{default: 8};
    foreach (faults[i]) begin
      if (faults[i].macro < lowest[faults[i].engine]) begin
        lowest[faults[i].engine] = faults[i].macro;
      end
    end
    failed = '0;
    macros = '0;
    for (int engine = 0; engine < 5; engine++) begin
      if (lowest[engine] < 8) begin
        failed[engine] = 1'b1;
        macros[3*engine +: 3] = 3'(lowest[engine]);
      end
    end
  endtask

  // One BIST run with ENABLE queued behind it, on enabled and idle pipes
  task automatic bist_round(string label, planted_fault_t faults[$]);
    int l1_writes[L1_MACROS];
    int l1_reads[L1_MACROS];
    int bank_writes[BANKS];
    int bank_reads[BANKS];
    int gaps;
    int low;
    int walks;
    logic [15:0] failed;
    logic [15:0] macros;
    plant_faults(faults);
    l1_writes = fakeram_256x64_faults::writes;
    l1_reads = fakeram_256x64_faults::reads;
    bank_writes = fakeram7_256x256_faults::writes;
    bank_reads = fakeram7_256x256_faults::reads;
    gaps = gap_start.size();
    ring.bist_start();
    ring.enable();
    ring.sync();
    cycles(20);

    // run length at the pipe ports
    low = 0;
    if (gap_start.size() != gaps + 1) begin
      fail($sformatf("%s: %0d stretches of pipes not ready around one BIST run", label, gap_start.size() - gaps));
    end else begin
      low = int'((gap_end[gaps] - gap_start[gaps]) / period_ns + 0.5);
      if (low < MARCH_CYCLES || low > MARCH_CYCLES + BIST_OVERHEAD) begin
        fail($sformatf("%s: pipes not ready for %0d cycles around BIST, expected %0d to %0d", label, low, MARCH_CYCLES,
                       MARCH_CYCLES + BIST_OVERHEAD));
      end
    end

    // Each engine walks its macros once: 1,280 writes and 1,280 reads each.
    walks = 0;
    for (int number = 0; number < L1_MACROS + BANKS; number++) begin
      int writes;
      int reads;
      if (number < L1_MACROS) begin
        writes = fakeram_256x64_faults::writes[number] - l1_writes[number];
        reads = fakeram_256x64_faults::reads[number] - l1_reads[number];
      end else begin
        writes = fakeram7_256x256_faults::writes[number - L1_MACROS] - bank_writes[number - L1_MACROS];
        reads = fakeram7_256x256_faults::reads[number - L1_MACROS] - bank_reads[number - L1_MACROS];
      end
      if (writes == MARCH_CYCLES / 2 && reads == MARCH_CYCLES / 2) begin
        walks++;
      end else begin
        fail($sformatf("%s: %s %0d saw %0d writes and %0d reads in the BIST run", label,
                       number < L1_MACROS ? "L1 macro" : "bank", number < L1_MACROS ? number : number - L1_MACROS,
                       writes, reads));
      end
    end

    // results
    expected_bist(faults, failed, macros);
    expect_register(REG_STATUS, failed == '0 ? 16'h0019 : 16'h0009, $sformatf("%s: STATUS", label));
    expect_register(REG_BIST_FAIL, failed, $sformatf("%s: BIST_FAIL", label));
    expect_register(REG_BIST_MACRO, macros, $sformatf("%s: BIST_MACRO", label));
    $display("%s: %0d faults, BIST_FAIL %02h and BIST_MACRO %04h expected, %0d of 40 macros walked once, ready low for %0d cycles",
             label, faults.size(), failed, macros, walks, low);
  endtask

  task automatic run_bist_fault();
    planted_fault_t faults[$];
    start_run(16'hA000);
    check_bist();
    ring.enable();
    ring.sync();
    cycles(20);

    // Every engine fails, and the second run gives each engine the
    // complement of its first macro number. In one of the two, each engine's
    // lowest failing macro has a coupling fault that only its last read finds.
    faults = '{coupled_bit(0, 5, 255, 8'h80, 9), stuck_bit(0, 7, 8'h33, 60, 1'b0),
               stuck_bit(1, 2, 8'h00, 0, 1'b1), coupled_bit(1, 6, 255, 8'h40, 22),
               coupled_bit(2, 6, 255, 8'h01, 63),
               stuck_bit(3, 1, 8'hFF, 31, 1'b0),
               coupled_bit(4, 3, 255, 8'h10, 200), stuck_bit(4, 7, 8'h5A, 255, 1'b1)};
    bist_round("every engine failing", faults);
    faults = '{stuck_bit(0, 2, 8'h81, 33, 1'b1),
               coupled_bit(1, 5, 255, 8'h00, 15),
               stuck_bit(2, 1, 8'h7F, 1, 1'b0), coupled_bit(2, 4, 255, 8'hC0, 40),
               coupled_bit(3, 6, 255, 8'hFE, 48),
               stuck_bit(4, 4, 8'h00, 0, 1'b0), coupled_bit(4, 6, 255, 8'h02, 129)};
    bist_round("complementary macro numbers", faults);

    // one engine alone, at macro 0
    faults = '{coupled_bit(2, 0, 255, 8'h7E, 0)};
    bist_round("partition 2 alone", faults);
    faults = '{stuck_bit(4, 0, 8'hA5, 77, 1'b1)};
    bist_round("banks alone", faults);

    // A clean run clears the results of the last one.
    faults.delete();
    bist_round("no fault", faults);
    finish_run();
  endtask

  task automatic run_commands();
    logic [15:0] value;
    logic [15:0] expected[5];
    logic [15:0] frame_errors;
    logic [15:0] sequence_errors;
    int gap_entry;
    logic [31:0] waited_rows;
    start_run(16'h8000);
    expect_register(REG_ID, 16'h4C50, "ID");
    expect_register(REG_STATUS, 16'h0000, "STATUS before ENABLE");
    load_common(1, 8);
    ring.enable();
    ring.sync();
    cycles(8);
    for (int k = 0; k < PIPES; k++) begin
      if (!p_req_ready[k]) begin
        fail($sformatf("pipe %0d not ready 8 cycles after ENABLE completed", k));
      end
    end
    expect_register(REG_STATUS, 16'h0001, "STATUS after ENABLE");
    expect_register(8'h07, 16'h0000, "unused register 07");
    expect_register(8'h10, 16'h0000, "unused register 10");
    expect_register(8'hFF, 16'h0000, "unused register FF");

    // POLL with nothing queued returns its pairs unchanged.
    ring.send_wait('{{OP_POLL, 4'b0000, 4'd0, 4'd2}, 16'h1234, 16'h5678, 16'h0000, 16'h7FFF});
    ring.poll(3);
    if (ring.answers.size() != 0) begin
      fail("POLL answered with nothing queued");
      ring.answers.delete();
    end

    // Five READs: the response queue holds four, the fifth waits for space.
    // Results come back only inside POLL pairs (R-2), which the ring checker
    // holds for every packet.
    expected = '{16'h4C50, 16'h0001, 16'h0000, 16'h0000, 16'h4C50};
    foreach (expected[i]) begin
      logic [7:0] address;
      address = (i == 0 || i == 4) ? REG_ID : ((i == 1) ? REG_STATUS : 8'h20 + 8'(i));
      ring.send_wait('{{OP_READ, 4'b0000, 4'd0, 4'd0}, {8'h00, address}});
    end
    for (int round = 0; round < 20 && ring.answers.size() < 5; round++) begin
      ring.poll(5);
    end
    if (ring.answers.size() != 5) begin
      fail($sformatf("%0d of 5 READ results returned", ring.answers.size()));
    end else begin
      foreach (expected[i]) begin
        if (ring.answers[i][15:0] != expected[i]) begin
          fail($sformatf("READ result %0d is %06h, expected value %04h", i, ring.answers[i], expected[i]));
        end
      end
    end
    ring.answers.delete();

    // Marked packets and a passing POLL go by untouched, while a READ result
    // waits for a local POLL.
    value = ring.sequence_of(ring.last_order() + 1);
    ring.send_wait('{{OP_CLEAR, 4'b1000, 4'd0, 4'd0}, value});
    ring.send_wait('{{OP_CLEAR, 4'b0110, 4'd0, 4'd0}, value});
    ring.send_wait('{{OP_READ, 4'b0000, 4'd0, 4'd0}, {8'h00, REG_ID}});
    ring.idle(20);
    ring.send_wait('{{OP_POLL, 4'b0000, 4'd1, 4'd1}, 16'h0000, 16'h0000});
    if (ring.answers.size() != 0) begin
      fail("a passing POLL was answered");
      ring.answers.delete();
    end
    ring.poll(1);
    if (ring.answers.size() != 1 || ring.answers[0] != {REG_ID, 16'h4C50}) begin
      fail("the READ result did not wait for a local POLL");
    end
    ring.answers.delete();
    expect_register(REG_LAST_SEQ, ring.sequence_of(ring.last_order()), "LAST_SEQ after marked CLEAR packets");

    // counters against our own counts
    for (int k = 0; k < PIPES; k++) begin
      for (int step = 0; step < 40 + 9 * k; step++) begin
        push_lookup(k, mixed_address(k + 80, step, 1, 8));
      end
    end
    drain(2000);
    for (int k = 0; k < PIPES; k++) begin
      expect_register(REG_RSP_COUNT + 8'(k), 16'(presented[k]), $sformatf("RSP_COUNT %0d", k));
      expect_register(REG_DEEP_COUNT + 8'(k), 16'(deep_accepted[k]), $sformatf("DEEP_COUNT %0d", k));
    end

    // packets of the wrong length are taken, then discarded and counted
    ring.read_register(REG_FRAME_ERRORS, frame_errors);
    ring.read_register(REG_SEQ_ERRORS, sequence_errors);
    value = ring.sequence_of(ring.last_order() + 1);
    ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, value, 16'(shallow_index(0) >> 2), 16'h4ABC, 16'h4ABC});
    if (ring.last_outcome != ring.TAKEN) begin
      fail("short L1 WRITE not taken");
    end
    expect_register(REG_FRAME_ERRORS, frame_errors + 16'd1, "FRAME_ERRORS after a short packet");
    ring.send_wait('{{OP_ENABLE, 4'b0000, 4'd0, 4'd0}, value, 16'h0000});
    expect_register(REG_FRAME_ERRORS, frame_errors + 16'd2, "FRAME_ERRORS after a long packet");
    expect_register(REG_LAST_SEQ, ring.sequence_of(ring.last_order()), "LAST_SEQ after bad frames");

    // R-1: a gap in the sequence is refused and changes nothing.
    gap_entry = shallow_index(6);
    value = ring.sequence_of(ring.last_order() + 2);
    ring.send_wait('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, value, 16'(gap_entry >> 2), 16'h4EEE, 16'h4EEE, 16'h4EEE, 16'h4EEE});
    expect_register(REG_LAST_SEQ, ring.sequence_of(ring.last_order()), "LAST_SEQ after a sequence gap");
    expect_register(REG_SEQ_ERRORS, sequence_errors + 16'd1, "SEQ_ERRORS after a sequence gap");
    for (int k = 0; k < PIPES; k++) begin
      push_lookup(k, shallow_address(6, 32'(k)));
      push_lookup(k, shallow_address(0, 32'(k)));
    end
    drain(500);

    // a replayed command that has already run is refused too
    put_entry(gap_entry, route_entry(12'h8EE));
    ring.sync();
    ring.resend(ring.last_order());
    expect_register(REG_SEQ_ERRORS, sequence_errors + 16'd2, "SEQ_ERRORS after a repeated command");

    // both error counters past 255
    value = ring.sequence_of(ring.last_order() + 2);
    ring.send_train('{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}, value}, 256);
    ring.send_train('{{OP_ENABLE, 4'b0000, 4'd0, 4'd0}, value}, 256);
    expect_register(REG_FRAME_ERRORS, frame_errors + 16'd258, "FRAME_ERRORS after 256 short packets");
    expect_register(REG_SEQ_ERRORS, sequence_errors + 16'd258, "SEQ_ERRORS after 256 sequence gaps");

    // sequence numbers wrap
    ring.set_sequence(16'hFFFE);
    ring.enable();
    put_entry(gap_entry, route_entry(12'h8EF));
    ring.sync();
    expect_register(REG_LAST_SEQ, 16'h0000, "LAST_SEQ after wrapping");
    for (int k = 0; k < PIPES; k++) begin
      push_lookup(k, shallow_address(6, 32'(k)));
    end
    drain(500);

    // Each row of the command FIFO holds a word that waits behind the
    // sequencer. An INSTALL and an L1 WRITE fill 31 rows, and the second
    // round starts on another row.
    waited_rows = '0;
    for (int round = 0; round < 2; round++) begin
      int bank;
      int deep_word;
      int route_word;
      bank = 5 + round;
      deep_word = entry_at(2 + round, 8'hA7, 0) >> 2;
      route_word = entry_at(4 + round, 8'h5C, 0) >> 2;
      hold_sequencer();
      for (int row = 0; row < 31; row++) begin
        waited_rows[(ring.fifo_words + row) % 32] = 1'b1;
      end
      ring.install(pointer_of(bank, 8'h6B), ladder_bucket(bank), deep_word, {4{deep_entry(3'(bank), 8'h6B)}});
      ring.l1_write(route_word, {route_entry(12'(12'hE10 + round)), route_entry(12'(12'hE20 + round)),
                                 route_entry(12'(12'hE30 + round)), route_entry(12'(12'hE40 + round))});
      if (ring.drops_by_reason[2] != 0) begin
        fail("31 words did not fit in the command FIFO");
      end
      release_sequencer();
      ring.sync();
      for (int k = 0; k < PIPES; k++) begin
        for (int position = 0; position < PIVOTS; position++) begin
          push_lookup(k, address_of(4 * deep_word + (position + k) % 4, ladder_suffix(bank, position)));
        end
        for (int entry = 0; entry < 4; entry++) begin
          push_lookup(k, address_of(4 * route_word + entry, 19'(k * 4099)));
        end
      end
      drain(1000);
    end
    if (waited_rows != '1) begin
      fail($sformatf("command FIFO rows %08h held waiting words, not all 32", waited_rows));
    end
    finish_run();
  endtask

  // R-6: BIST START and CLEAR arrive while deep lookups wait on a shared bank.
  task automatic run_drain();
    start_run(16'h9000);
    for (int round = 0; round < 2; round++) begin
      load_common(2, 8);
      ring.enable();
      ring.sync();
      for (int step = 0; step < 900; step++) begin
        for (int k = 0; k < PIPES; k++) begin
          push_lookup(k, (step % 4 == 3) ? shallow_address(step % 8, 32'(step)) : deep_address(6, (step + k) % 2, 32'(step)));
        end
      end
      cycles(300);
      if (round == 0) begin
        ring.bist_start();
      end else begin
        ring.clear();
      end
      ring.enable();
      shadow.delete();
      drain(8000);
      ring.sync();
    end

    // CLEAR zeroed every bucket, so an entry pointed at an old one misses.
    for (int bank = 0; bank < 8; bank++) begin
      point_at(deep_index(bank, 0), pointer_of(bank, 8'h10));
    end
    ring.sync();
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < PIPES; k++) begin
        push_lookup(k, deep_address(bank, 0, 32'(k + bank)));
      end
    end
    drain(1000);
    finish_run();
  endtask

  // a train of bad packets, every one taken
  task automatic bad_train(logic [15:0] words[$], int count, string label, inout int taken);
    int drops;
    drops = ring.drops_by_reason[1] + ring.drops_by_reason[2] + ring.drops_by_reason[3];
    ring.send_train(words, count);
    drops = ring.drops_by_reason[1] + ring.drops_by_reason[2] + ring.drops_by_reason[3] - drops;
    if (drops != 0) begin
      fail($sformatf("%0d of %0d %s dropped", drops, count, label));
    end
    taken += count - drops;
  endtask

  // Both error counters stop at 0xFFFF. The bad frames are lone L1 WRITE
  // headers of two ring cycles each and the refused commands ENABLEs with a
  // sequence gap, of three, so the run covers about 1.3 ms.
  task automatic run_saturation();
    logic [15:0] header[$];
    logic [15:0] gap_enable[$];
    logic [15:0] last_sequence;
    int short_taken;
    int gaps_taken;
    real start_ns;
    start_run(16'h6000);
    last_sequence = ring.sequence_of(ring.last_order());
    expect_register(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after reset");
    expect_register(REG_SEQ_ERRORS, 16'h0000, "SEQ_ERRORS after reset");

    // FRAME_ERRORS
    short_taken = 0;
    gaps_taken = 0;
    start_ns = $realtime;
    header = '{{OP_L1_WRITE, 4'b0000, 4'd0, 4'd0}};
    bad_train(header, 65534, "short packets", short_taken);
    expect_register(REG_FRAME_ERRORS, 16'hFFFE, "FRAME_ERRORS after 65,534 short packets");
    bad_train(header, 1, "short packets", short_taken);
    expect_register(REG_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS after 65,535 short packets");
    bad_train(header, 4, "short packets", short_taken);
    expect_register(REG_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS after 65,539 short packets");
    expect_register(REG_SEQ_ERRORS, 16'h0000, "SEQ_ERRORS after the short packets");
    expect_register(REG_LAST_SEQ, last_sequence, "LAST_SEQ after the short packets");

    // SEQ_ERRORS
    gap_enable = '{{OP_ENABLE, 4'b0000, 4'd0, 4'd0}, ring.sequence_of(ring.last_order() + 2)};
    bad_train(gap_enable, 65534, "sequence gaps", gaps_taken);
    expect_register(REG_SEQ_ERRORS, 16'hFFFE, "SEQ_ERRORS after 65,534 sequence gaps");
    bad_train(gap_enable, 1, "sequence gaps", gaps_taken);
    expect_register(REG_SEQ_ERRORS, 16'hFFFF, "SEQ_ERRORS after 65,535 sequence gaps");
    bad_train(gap_enable, 4, "sequence gaps", gaps_taken);
    expect_register(REG_SEQ_ERRORS, 16'hFFFF, "SEQ_ERRORS after 65,539 sequence gaps");
    expect_register(REG_LAST_SEQ, last_sequence, "LAST_SEQ after the sequence gaps");
    expect_register(REG_STATUS, 16'h0000, "STATUS after the refused ENABLEs");

    // The next number in sequence still executes.
    ring.enable();
    ring.sync();
    expect_register(REG_LAST_SEQ, last_sequence + 16'd1, "LAST_SEQ after ENABLE");
    expect_register(REG_SEQ_ERRORS, 16'hFFFF, "SEQ_ERRORS after ENABLE");
    expect_register(REG_FRAME_ERRORS, 16'hFFFF, "FRAME_ERRORS after ENABLE");
    $display("%0d short packets and %0d sequence gaps taken in %0.1f us", short_taken, gaps_taken,
             ($realtime - start_ns) / 1000.0);
    finish_run();
  endtask

endmodule
