// Directed test of the spine's request pools and bank grants
`timescale 1ns / 1ps

module spine_pool_tb;

  import lpm_pkg::*;

  localparam int ROWS_USED = 16;
  localparam int CREDIT_DELAY = 5;
  localparam int SHALLOW_DONE = 4;
  localparam int UNCONTENDED = 6;
  localparam int WAIT_LIMIT = 64;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] dreq_valid = '0;
  logic [3:0][10:0] dreq_bucket = '0;
  logic [3:0][18:0] dreq_suffix = '0;
  logic [3:0][4:0] dreq_slot = '0;
  logic [3:0] dreq_credit;
  logic [3:0] drsp_valid;
  logic [3:0][4:0] drsp_slot;
  logic [3:0][11:0] drsp_hop;
  logic [3:0] drsp_miss;
  logic bwr_valid = 1'b0;
  logic bwr_all = 1'b0;
  logic [10:0] bwr_bucket = '0;
  logic [255:0] bwr_data = '0;
  logic [7:0] bist_mismatch;
  logic idle;

  always #0.4165 core_clk = !core_clk;

  lpm_spine dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .dreq_valid(dreq_valid),
    .dreq_bucket(dreq_bucket),
    .dreq_suffix(dreq_suffix),
    .dreq_slot(dreq_slot),
    .dreq_credit(dreq_credit),
    .drsp_valid(drsp_valid),
    .drsp_slot(drsp_slot),
    .drsp_hop(drsp_hop),
    .drsp_miss(drsp_miss),
    .bwr_valid(bwr_valid),
    .bwr_all(bwr_all),
    .bwr_bucket(bwr_bucket),
    .bwr_data(bwr_data),
    .bist_active(1'b0),
    .bist_active_next(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr('0),
    .bist_wbit(1'b0),
    .bist_chk_valid(1'b0),
    .bist_chk_bit(1'b0),
    .bist_mismatch(bist_mismatch),
    .idle(idle)
  );

  // Every used bucket holds one pivot of length 0 whose hop names its bank and row
  function automatic logic [255:0] bucket_data(int bank, int row);
    logic [255:0] data;
    data = '0;
    data[24] = 1'b1;
    data[25 +: 12] = {1'b1, 3'(bank), 8'(row)};
    return data;
  endfunction

  // Streams, slots and results
  int cycle;
  int errors;
  int free_credits[4];
  int credit_due[4][$];
  int position[4];
  int sequence_number[4];
  bit stream_deep[$];
  int stream_bank[$];
  int stream_row[$];
  int outstanding_cycle[4][32];
  int outstanding_bank[4][32];
  int outstanding_row[4][32];
  bit outstanding[4][32];
  int rob[4][$];
  int shallow_due[4][$];
  int shallow_slot[4][$];
  bit done[4][32];
  int pushed[4];
  int served[4];
  int pops[4];
  int max_wait;
  int max_in_pool;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("SPINE-POOL FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Stream generation
  // mode 0: repeat the last lookup with probability repeat_permille, otherwise deep with
  // probability 1/2 on a uniform bank. mode 1: every lookup twice. mode 2: deep lookups
  // in pairs on one bank. mode 3: every lookup deep on bank 5.
  int mode;
  int repeat_permille;

  function automatic void extend_stream();
    bit deep;
    int bank;
    int row;
    if (mode == 3) begin
      stream_deep.push_back(1'b1);
      stream_bank.push_back(5);
      stream_row.push_back($urandom_range(ROWS_USED - 1));
      return;
    end
    if (mode == 0 && stream_deep.size() > 0 && $urandom_range(999) < repeat_permille) begin
      stream_deep.push_back(stream_deep[$]);
      stream_bank.push_back(stream_bank[$]);
      stream_row.push_back(stream_row[$]);
      return;
    end
    deep = $urandom_range(1) == 1;
    bank = $urandom_range(BANKS - 1);
    row = $urandom_range(ROWS_USED - 1);
    for (int k = 0; k < (mode == 0 ? 1 : 2); k++) begin
      stream_deep.push_back(deep);
      stream_bank.push_back(bank);
      stream_row.push_back(row);
      if (mode == 2 && !deep) begin
        break;
      end
    end
  endfunction

  // Cycle-level checks
  int pipe_in_pool[4];

  for (genvar p = 0; p < 4; p++) begin : g_check
    always @(posedge core_clk) begin
      if (rst_n) begin
        if ($countones(dut.g_pipe[p].u_pool.select) > 1) begin
          fail($sformatf("pipe %0d took %0d entries in one cycle", p, $countones(dut.g_pipe[p].u_pool.select)));
        end
        if (dut.pop[p] != (dut.g_pipe[p].u_pool.select != '0)) begin
          fail($sformatf("pipe %0d pop does not match its pick", p));
        end
        pops[p] += int'(dut.pop[p]);
        pipe_in_pool[p] = $countones(dut.g_pipe[p].u_pool.entry_valid);
        if (pipe_in_pool[p] > max_in_pool) begin
          max_in_pool = pipe_in_pool[p];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if ($countones(dut.bank_grant[b]) > 1) begin
          fail($sformatf("bank %0d granted %0d pipes", b, $countones(dut.bank_grant[b])));
        end
      end
    end
  end

  task automatic step();
    @(negedge core_clk);
    cycle++;
  endtask

  // One cycle of traffic: results, credits, then at most one push per pipe
  task automatic traffic_cycle(int offering);
    for (int p = 0; p < 4; p++) begin
      if (drsp_valid[p]) begin
        int slot;
        int wait_cycles;
        slot = int'(drsp_slot[p]);
        if (!outstanding[p][slot]) begin
          fail($sformatf("pipe %0d result for slot %0d, which is not outstanding", p, slot));
        end else begin
          if (drsp_miss[p] || drsp_hop[p] != {1'b1, 3'(outstanding_bank[p][slot]), 8'(outstanding_row[p][slot])}) begin
            fail($sformatf("pipe %0d slot %0d: hop %03h miss %0d, expected bank %0d row %0d", p, slot,
                           drsp_hop[p], drsp_miss[p], outstanding_bank[p][slot], outstanding_row[p][slot]));
          end
          wait_cycles = cycle - outstanding_cycle[p][slot] - UNCONTENDED;
          if (wait_cycles > max_wait) begin
            max_wait = wait_cycles;
          end
          if (wait_cycles > WAIT_LIMIT) begin
            fail($sformatf("pipe %0d slot %0d waited %0d cycles", p, slot, wait_cycles));
          end
          outstanding[p][slot] = 1'b0;
          done[p][slot] = 1'b1;
          served[p]++;
        end
      end
      if (dreq_credit[p]) begin
        credit_due[p].push_back(cycle + CREDIT_DELAY);
      end
      while (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        free_credits[p]++;
      end
      while (shallow_due[p].size() > 0 && shallow_due[p][0] <= cycle) begin
        void'(shallow_due[p].pop_front());
        done[p][shallow_slot[p].pop_front()] = 1'b1;
        free_credits[p]++;
      end
      while (rob[p].size() > 0 && done[p][rob[p][0]]) begin
        void'(rob[p].pop_front());
      end
    end

    dreq_valid = '0;
    for (int p = 0; p < 4; p++) begin
      // A lookup takes a credit and the next of 32 slots, which retire in order.
      if (p < offering && free_credits[p] > 0 && rob[p].size() < 32) begin
        int slot;
        while (position[p] >= stream_deep.size()) begin
          extend_stream();
        end
        slot = sequence_number[p] % 32;
        sequence_number[p]++;
        free_credits[p]--;
        rob[p].push_back(slot);
        done[p][slot] = 1'b0;
        if (stream_deep[position[p]]) begin
          if (outstanding[p][slot]) begin
            fail($sformatf("pipe %0d slot %0d reused while outstanding", p, slot));
          end
          dreq_valid[p] = 1'b1;
          dreq_bucket[p] = {3'(stream_bank[position[p]]), 8'(stream_row[position[p]])};
          dreq_suffix[p] = 19'($urandom);
          dreq_slot[p] = 5'(slot);
          outstanding[p][slot] = 1'b1;
          outstanding_cycle[p][slot] = cycle;
          outstanding_bank[p][slot] = stream_bank[position[p]];
          outstanding_row[p][slot] = stream_row[position[p]];
          pushed[p]++;
        end else begin
          shallow_due[p].push_back(cycle + SHALLOW_DONE);
          shallow_slot[p].push_back(slot);
        end
        position[p]++;
      end
    end
  endtask

  task automatic run(string name, int run_mode, int permille, int cycles, int pipes_active);
    int start_position[4];
    int start_cycle;
    real slowest;
    mode = run_mode;
    repeat_permille = permille;
    stream_deep.delete();
    stream_bank.delete();
    stream_row.delete();
    max_wait = 0;
    max_in_pool = 0;
    for (int p = 0; p < 4; p++) begin
      position[p] = 0;
      pushed[p] = 0;
      served[p] = 0;
      pops[p] = 0;
    end

    start_cycle = cycle;
    for (int t = 0; t < cycles; t++) begin
      // an unused row of a rotating bank rewritten every 97 cycles, so banks go busy
      bwr_valid = (t % 97 == 50);
      bwr_bucket = {3'((t / 97) % BANKS), 8'(ROWS_USED + 1)};
      bwr_data = bucket_data((t / 97) % BANKS, ROWS_USED + 1);
      if (t == 2000) begin
        for (int p = 0; p < 4; p++) begin
          start_position[p] = position[p];
        end
      end
      traffic_cycle(pipes_active);
      step();
    end
    bwr_valid = 1'b0;

    slowest = 2.0;
    for (int p = 0; p < pipes_active; p++) begin
      real rate;
      rate = real'(position[p] - start_position[p]) / real'(cycles - 2000);
      if (rate < slowest) begin
        slowest = rate;
      end
    end

    // drain
    for (int t = 0; t < 200; t++) begin
      traffic_cycle(0);
      step();
    end
    for (int p = 0; p < 4; p++) begin
      if (served[p] != pushed[p] || pops[p] != pushed[p]) begin
        fail($sformatf("%s: pipe %0d pushed %0d, took %0d, served %0d", name, p, pushed[p], pops[p], served[p]));
      end
    end
    if (!idle) begin
      fail($sformatf("%s: spine not idle after the drain", name));
    end
    $display("%-28s lookups per cycle (slowest pipe) %.4f, deep requests %0d, most wait %0d cycles, most entries %0d",
             name, slowest, pushed[0] + pushed[1] + pushed[2] + pushed[3], max_wait, max_in_pool);
    if (slowest < (run_mode < 3 ? 0.992 : 0.99 / pipes_active)) begin
      fail($sformatf("%s: %.4f lookups per cycle on the slowest pipe", name, slowest));
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    for (int p = 0; p < 4; p++) begin
      free_credits[p] = CREDITS;
    end
    repeat (8) step();
    rst_n = 1'b1;
    step();

    // bucket contents
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS_USED; row++) begin
        bwr_valid = 1'b1;
        bwr_bucket = {3'(bank), 8'(row)};
        bwr_data = bucket_data(bank, row);
        step();
      end
    end
    bwr_valid = 1'b0;
    repeat (4) step();

    // uncontended latency
    dreq_valid[2] = 1'b1;
    dreq_bucket[2] = {3'd6, 8'd9};
    dreq_slot[2] = 5'd3;
    begin
      int push_cycle;
      push_cycle = cycle;
      step();
      dreq_valid = '0;
      while (!drsp_valid[2] && cycle < push_cycle + 20) begin
        step();
      end
      $display("uncontended request: result %0d cycles after the push", cycle - push_cycle);
      if (cycle - push_cycle != UNCONTENDED || drsp_hop[2] != 12'hE09) begin
        fail($sformatf("uncontended result after %0d cycles, hop %03h", cycle - push_cycle, drsp_hop[2]));
      end
    end
    repeat (20) step();
    for (int p = 0; p < 4; p++) begin
      free_credits[p] = CREDITS;
      credit_due[p].delete();
    end

    run("identical, repeat 1/8", 0, 125, 30000, 4);
    run("identical, repeat 1/4", 0, 250, 30000, 4);
    run("identical, repeat 1/2", 0, 500, 30000, 4);
    run("identical, every one twice", 1, 0, 30000, 4);
    run("identical, deep pairs", 2, 0, 30000, 4);
    run("all pipes on bank 5", 3, 0, 10000, 4);
    run("one pipe on bank 5", 3, 0, 10000, 1);

    if (errors == 0) begin
      $display("SPINE-POOL PASS");
    end else begin
      $display("SPINE-POOL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
