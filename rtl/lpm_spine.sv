// Deep lookup path of the top: request pools, bucket banks and result select.
// Each pipe's requests wait in its own pool. Every free bank grants one pipe that
// holds a request for it, and each pipe takes the oldest of its granted requests, so
// a pipe sends and receives at most one lookup a cycle. A request written at the end
// of cycle 4 is granted in cycle 5, read from its bank in cycles 6 and 7, compared in
// cycle 8 and registered on drsp_ at the end of cycle 9.
module lpm_spine
  import lpm_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,                      // synchronous, already distributed
  input  logic scan_en,                    // clock gate test enable

  // deep requests from each partition's dreq_ output registers
  input  logic [3:0]       dreq_valid,
  input  logic [3:0][10:0] dreq_bucket,    // bank 10:8, row 7:0
  input  logic [3:0][18:0] dreq_suffix,
  input  logic [3:0][4:0]  dreq_slot,
  output logic [3:0]       dreq_credit,    // one request of that pipe left its pool

  // deep results to each partition's drsp_ inputs
  output logic [3:0]       drsp_valid,
  output logic [3:0][4:0]  drsp_slot,
  output logic [3:0][11:0] drsp_hop,
  output logic [3:0]       drsp_miss,

  // bucket writes from the update sequencer
  input  logic             bwr_valid,      // the bank is written at the end of the next cycle
  input  logic             bwr_all,        // row bwr_bucket[7:0] of all eight banks
  input  logic [10:0]      bwr_bucket,
  input  logic [255:0]     bwr_data,

  // top BIST engine
  input  logic             bist_active,
  input  logic             bist_active_next, // for the banks' copies of the BIST-active register
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wbit,      // every data bit written as this value
  input  logic             bist_chk_valid,
  input  logic             bist_chk_bit,
  output logic [7:0]       bist_mismatch,

  // status
  output logic             idle
);

  logic [3:0] pool_occupied;
  logic [3:0][BANKS-1:0] pool_held;
  logic [3:0][BANKS-1:0] pool_new;
  logic [3:0][BANKS-1:0] pool_grant;
  logic [3:0][BANKS-1:0] pool_taken;
  logic [3:0][2:0] pool_bank;
  logic [3:0][7:0] pool_row;
  logic [3:0][18:0] pool_suffix;
  logic [3:0][4:0] pool_slot;
  logic [3:0] pop;
  logic [BANKS-1:0] write_request;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][3:0] bank_grant;
  logic [BANKS-1:0][3:0] bank_taken;
  logic [BANKS-1:0][11:0] bank_hop;
  logic [BANKS-1:0] bank_miss;
  logic [BANKS-1:0] bank_bist_active;
  logic write_clk;
  logic [7:0] write_row;
  logic [BUCKET_BITS-1:0] write_data;
  logic [3:0] rsp_busy;

  // Request pools
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    spine_req_pool u_pool (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(dreq_valid[p]),
      .push_bucket(dreq_bucket[p]),
      .push_suffix(dreq_suffix[p]),
      .push_slot(dreq_slot[p]),
      .grant(pool_grant[p]),
      .request_held(pool_held[p]),
      .request_new(pool_new[p]),
      .pop(pop[p]),
      .taken_bank_select(pool_taken[p]),
      .taken_bank(pool_bank[p]),
      .taken_row(pool_row[p]),
      .taken_suffix(pool_suffix[p]),
      .taken_slot(pool_slot[p]),
      .occupied(pool_occupied[p]),
      .credit(dreq_credit[p])
    );

    for (genvar b = 0; b < BANKS; b++) begin : g_grant
      assign pool_grant[p][b] = bank_grant[b][p];
      assign bank_taken[b][p] = pool_taken[p][b];
    end
  end

  // Bucket writes
  // A write loads the port register of its banks in the cycle of bwr_valid,
  // so no lookup is granted those banks in that cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_request[b] = bwr_valid && (bwr_all || bwr_bucket[10:8] == 3'(b));
    assign bank_busy[b] = write_request[b] || bist_active;
  end

  lpm_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(bwr_valid),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= bwr_bucket[7:0];
    write_data <= bwr_data;
  end

  // Arbitration
  spine_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(rst_n),
    .request_held(pool_held),
    .request_new(pool_new),
    .bank_busy(bank_busy),
    .grant(bank_grant)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    spine_bank u_bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .grant(bank_grant[b]),
      .pool_taken(bank_taken[b]),
      .pool_row(pool_row),
      .pool_suffix(pool_suffix),
      .result_hop(bank_hop[b]),
      .result_miss(bank_miss[b]),
      .write_request(write_request[b]),
      .write_row(write_row),
      .write_data(write_data),
      .bist_active_next(bist_active_next),
      .bist_wbit(bist_wbit),
      .bist_active(bank_bist_active[b]),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_chk_valid(bist_chk_valid),
      .bist_chk_bit(bist_chk_bit),
      .bist_mismatch(bist_mismatch[b])
    );
  end

  // Result select
  for (genvar p = 0; p < 4; p++) begin : g_rsp
    spine_rsp_select u_select (
      .clk(core_clk),
      .rst_n(rst_n),
      .granted(pop[p]),
      .bank(pool_bank[p]),
      .slot(pool_slot[p]),
      .bank_hop(bank_hop),
      .bank_miss(bank_miss),
      .rsp_valid(drsp_valid[p]),
      .rsp_slot(drsp_slot[p]),
      .rsp_hop(drsp_hop[p]),
      .rsp_miss(drsp_miss[p]),
      .busy(rsp_busy[p])
    );
  end

  // Idle
  // Registered, so it falls one cycle after a request appears on dreq_valid
  // and rises one cycle after the last drsp_valid.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|dreq_valid) && !(|pool_occupied) && !(|rsp_busy);
    end
  end

  // BIST-active copies
  // Each bank keeps its own copy of the BIST-active register, loaded from the same next
  // value. The spine's and the control's resets leave the core reset's synchronizer in the
  // same cycle, so every copy equals bist_active in every cycle after a reset. Gate-level
  // runs start from random register values, so the check waits for eight reset cycles.
`ifndef SYNTHESIS
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n && !reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && reset_cycles[3]) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (bank_bist_active[b] == bist_active)
        else $error("bank %0d's BIST-active copy differs from the engine's register", b);
      end
    end
  end
`endif

endmodule
