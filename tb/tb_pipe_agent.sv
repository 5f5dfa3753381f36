`timescale 1ns/1ps
// Lookup driver and result checker for one pipe
module tb_pipe_agent (
  input logic core_clk,
  input logic core_rst_n,
  input logic [1:0] pipe_number,
  output logic req_valid,
  input logic req_ready,
  output logic [31:0] req_addr,
  output logic [11:0] req_tag,
  input logic rsp_valid,
  input logic [11:0] rsp_hop,
  input logic [11:0] rsp_tag,
  input logic rsp_miss
);

  import tb_lpm_model::*;

  int pipe = 0;
  int cycle = 0;
  bit reset_low = 1'b0;
  int reset_cycle = 0;
  real reset_time = 0.0;
  real previous_reset_time = 0.0;
  bit flushed = 1'b0;
  bit started = 1'b0;
  int last_rsp_cycle = -1000;
  int shuffle_count = 0;

  // The last result, which the result outputs hold until the next one
  bit result_held = 1'b0;
  logic [11:0] held_hop;
  logic [11:0] held_tag;
  logic held_miss;

  // accepted lookups waiting for their result
  logic [31:0] wait_addr[$];
  logic [11:0] wait_tag[$];
  int wait_cycle[$];
  real wait_time[$];

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_tag = '0;
  end

  always @(posedge core_clk) begin
    pipe = int'(pipe_number);
    cycle++;

    // The core domain enters reset within five edges of the first low sample,
    // and every lookup without a result is then lost.
    if (!core_rst_n && !reset_low) begin
      reset_low = 1'b1;
      reset_cycle = cycle;
      previous_reset_time = reset_time;
      reset_time = $realtime;
      flushed = 1'b0;
    end
    if (core_rst_n) begin
      reset_low = 1'b0;
    end
    if (!flushed && cycle == reset_cycle + 6) begin
      flushed = 1'b1;
      started = 1'b1;
      wait_addr.delete();
      wait_tag.delete();
      wait_cycle.delete();
      wait_time.delete();
      pending[pipe] = 0;
      presented[pipe] = 0;
      deep_accepted[pipe] = 0;
      last_rsp_cycle = -1000;
    end

    if (started) begin
      watch_port($realtime);
    end else begin
      req_valid <= 1'b0;
    end
  end

  task automatic watch_port(real now);
    bit in_reset;
    bit taken;
    in_reset = reset_low && cycle >= reset_cycle + 6;
    if (in_reset && req_ready) begin
      fail($sformatf("pipe %0d ready in core reset", pipe));
    end
    if (in_reset && rsp_valid) begin
      fail($sformatf("pipe %0d result presented in core reset", pipe));
    end
    if (!reset_low && flushed && req_ready && !enabled_at(now, reset_time)) begin
      fail($sformatf("pipe %0d ready while not enabled", pipe));
    end

    // The result outputs hold the last result between results. A core reset may load
    // them without a result, so the check starts again at the first result after it.
    if (reset_low) begin
      result_held = 1'b0;
    end else if (!rsp_valid && result_held
                 && {rsp_hop, rsp_tag, rsp_miss} !== {held_hop, held_tag, held_miss}) begin
      fail($sformatf("pipe %0d result outputs changed between results: hop %03h tag %03h miss %0b, held %03h %03h %0b",
                     pipe, rsp_hop, rsp_tag, rsp_miss, held_hop, held_tag, held_miss));
      result_held = 1'b0;
    end
    if (rsp_valid && !reset_low) begin
      result_held = 1'b1;
      held_hop = rsp_hop;
      held_tag = rsp_tag;
      held_miss = rsp_miss;
    end

    // result
    if (rsp_valid) begin
      if (wait_addr.size() == 0) begin
        fail($sformatf("pipe %0d result tag %03h without an accepted lookup", pipe, rsp_tag));
      end else begin
        check_result(now);
      end
    end

    // acceptance
    taken = req_valid && req_ready;
    if (taken) begin
      real reference;
      reference = flushed ? reset_time : previous_reset_time;
      if (!enabled_at(now, reference)) begin
        fail($sformatf("pipe %0d accepted lookup %08h while not enabled", pipe, req_addr));
      end
      wait_addr.push_back(req_addr);
      wait_tag.push_back(req_tag);
      wait_cycle.push_back(cycle);
      wait_time.push_back(now);
      accepted[pipe]++;
      pending[pipe]++;
      max_pending[pipe] = (pending[pipe] > max_pending[pipe]) ? pending[pipe] : max_pending[pipe];
      if (pending[pipe] > MAX_IN_FLIGHT) begin
        fail($sformatf("pipe %0d has %0d lookups in flight, more than %0d", pipe, pending[pipe], MAX_IN_FLIGHT));
      end
      if (offer_addr[pipe].size() > 0) begin
        void'(offer_addr[pipe].pop_front());
        void'(offer_tag[pipe].pop_front());
      end
    end

    // next offer
    if (offer_addr[pipe].size() == 0) begin
      req_valid <= 1'b0;
      req_addr <= 32'hFFFF_FFFF;
      req_tag <= 12'hFFF;
    end else if (offer_shuffle[pipe] && !taken && req_valid) begin
      // An offer that was not taken may be withdrawn or replaced.
      shuffle_count++;
      if (shuffle_count % 3 == 0) begin
        req_valid <= 1'b0;
        req_addr <= 32'h0BAD_0BAD;
      end else begin
        offer_addr[pipe].push_back(offer_addr[pipe].pop_front());
        offer_tag[pipe].push_back(offer_tag[pipe].pop_front());
        req_valid <= 1'b1;
        req_addr <= offer_addr[pipe][0];
        req_tag <= offer_tag[pipe][0];
      end
    end else begin
      req_valid <= 1'b1;
      req_addr <= offer_addr[pipe][0];
      req_tag <= offer_tag[pipe][0];
    end
  endtask

  task automatic check_result(real now);
    logic [31:0] addr;
    logic [11:0] tag;
    int accept_cycle;
    real accept_time;
    int version;
    int deep;
    int latency;
    string expected;
    addr = wait_addr.pop_front();
    tag = wait_tag.pop_front();
    accept_cycle = wait_cycle.pop_front();
    accept_time = wait_time.pop_front();
    pending[pipe]--;
    presented[pipe]++;
    checked[pipe]++;
    latency = cycle - accept_cycle;

    if (rsp_tag != tag) begin
      fail($sformatf("pipe %0d result tag %03h, expected %03h of lookup %08h", pipe, rsp_tag, tag, addr));
    end
    if (!evaluate(addr, accept_time, now, rsp_miss, rsp_hop, version, deep, expected)) begin
      fail($sformatf("pipe %0d lookup %08h accepted in cycle %0d gave %s%03h, expected one of%s",
                     pipe, addr, accept_cycle, rsp_miss ? "miss/" : "", rsp_hop, expected));
    end else begin
      if (version >= 0) begin
        note_seen(addr, version, accept_cycle);
      end
      if (deep != 0) begin
        logic [15:0] entry;
        entry = (version >= 0) ? version_data[version][16*int'(addr[20:19]) +: 16] : 16'h0;
        note_deep(pipe, (deep == 1 && version >= 0) ? int'(entry[10:8]) : -1, deep == 1 && version >= 0,
                  accept_cycle, cycle, last_rsp_cycle, accept_time);
      end
    end

    // latency and order
    if (deep == 0 && last_rsp_cycle < accept_cycle + 5 && latency != 5) begin
      fail($sformatf("pipe %0d shallow lookup %08h took %0d cycles with nothing ahead of it", pipe, addr, latency));
    end
    if (deep == 0 && latency < 5) begin
      fail($sformatf("pipe %0d shallow result after %0d cycles", pipe, latency));
    end
    if (deep == 1 && latency < 13) begin
      fail($sformatf("pipe %0d deep result after %0d cycles", pipe, latency));
    end
    if (deep == 1) begin
      deep_accepted[pipe]++;
      if (latency > max_deep_latency) begin
        max_deep_latency = latency;
      end
      if (latency - 8 > max_bank_wait) begin
        max_bank_wait = latency - 8;
      end
      if (latency - 8 > 80) begin
        fail($sformatf("pipe %0d deep lookup %08h spent %0d cycles from L1 read to bank read", pipe, addr, latency - 8));
      end
    end
    last_latency[pipe] = latency;
    last_deep[pipe] = deep;
    last_rsp_cycle = cycle;
  endtask

endmodule
