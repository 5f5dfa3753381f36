// Deep request pool of one pipe.
// A request is written into the lowest free entry, and an age matrix records which
// entries were written before it. In each cycle the pool takes the oldest entry whose
// bank granted this pipe, and every other bank that granted it stays idle. The taken
// entry is registered as a one-hot select, and its fields are read out in the next
// cycle, before the entry can be written again.
module spine_req_pool
  import lpm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [10:0]        push_bucket,
  input  logic [18:0]        push_suffix,
  input  logic [4:0]         push_slot,
  input  logic [BANKS-1:0]   grant,
  output logic [BANKS-1:0]   request_held,
  output logic [BANKS-1:0]   request_new,
  output logic               pop,

  // the entry taken in the cycle before
  output logic [BANKS-1:0]   taken_bank_select,
  output logic [2:0]         taken_bank,
  output logic [7:0]         taken_row,
  output logic [18:0]        taken_suffix,
  output logic [4:0]         taken_slot,

  output logic               occupied,
  output logic               credit
);

  localparam int DEPTH = REQ_POOL_DEPTH;

  logic [BANKS-1:0] push_bank;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][BANKS-1:0] entry_bank;
  logic [DEPTH-1:0][7:0] entry_row;
  logic [DEPTH-1:0][18:0] entry_suffix;
  logic [DEPTH-1:0][4:0] entry_slot;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [BANKS-1:0] request;
  logic [BANKS-1:0] request_more;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] taken;
  logic full;

  assign push_bank = BANKS'(1) << push_bucket[10:8];

  // Next free entry
  // The select is a register, so that each entry's clock gate sees the late push through
  // a single AND. It is the lowest free entry, passing over the one written in this cycle.
  // A freed entry is passed over until two cycles after it leaves, which the 16 credits
  // allow for.
  function automatic logic [DEPTH-1:0] lowest_free(logic [DEPTH-1:0] used);
    logic found;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      lowest_free[i] = !used[i] && !found;
      found = found | !used[i];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
    end else if (push) begin
      write_select <= lowest_free(entry_valid | write_select);
    end else begin
      write_select <= lowest_free(entry_valid);
    end
  end

  assign full = !(|write_select);

  // Entry storage
  // Requests arrive with a whole cycle of wire behind them, so we write them into the
  // entry flops with no mux in front, each entry on its own clock gate. The bank is
  // kept one-hot for the grant match.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [BANKS-1:0] stored_bank;
    logic [7:0] stored_row;
    logic [18:0] stored_suffix;
    logic [4:0] stored_slot;

    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_select[i]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_bank <= push_bank;
      stored_row <= push_bucket[7:0];
      stored_suffix <= push_suffix;
      stored_slot <= push_slot;
    end

    assign entry_bank[i] = stored_bank;
    assign entry_row[i] = stored_row;
    assign entry_suffix[i] = stored_suffix;
    assign entry_slot[i] = stored_slot;
  end

  // Age matrix
  // One register per pair of entries, set when the higher entry is written and cleared
  // when the lower one is, so a write makes its entry younger than every other. Pairs
  // with a free entry hold stale values, which the valid bits mask. older[e][k] means
  // that entry k was written before entry e.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_pair
      logic lower_first;

      always_ff @(posedge clk) begin
        lower_first <= (push & write_select[j]) | (lower_first & !(push & write_select[i]));
      end

      assign older[j][i] = lower_first;
      assign older[i][j] = !lower_first;
    end
  end

  // Oldest granted entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = entry_valid[e] && |(entry_bank[e] & grant);
    end
    for (int e = 0; e < DEPTH; e++) begin
      select[e] = candidate[e] && !(|(candidate & older[e]));
    end
  end

  assign pop = |grant;

  // Requests for the next cycle
  // Waiting for this cycle's pick would put the age compare in the loop through the
  // arbiter. So a bank that granted this pipe is asked again only when the pool holds
  // two or more entries for it, and a single entry not taken waits one cycle. The wait
  // bound still holds, because the pool then took an older entry.
  function automatic logic more_than_one(logic [DEPTH-1:0] bits);
    logic [DEPTH/4-1:0] group_any;
    logic more;
    group_any = '0;
    more = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      group_any[i / 4] = group_any[i / 4] | bits[i];
      for (int j = i + 1; j < (i / 4 + 1) * 4; j++) begin
        more = more | (bits[i] & bits[j]);
      end
    end
    for (int g = 0; g < DEPTH / 4; g++) begin
      for (int h = g + 1; h < DEPTH / 4; h++) begin
        more = more | (group_any[g] & group_any[h]);
      end
    end
    return more;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    logic [DEPTH-1:0] column;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign column[e] = entry_valid[e] & entry_bank[e][b];
    end

    assign request[b] = |column;
    assign request_more[b] = more_than_one(column);
  end

  assign request_held = request_more | (request & ~grant);
  assign request_new = {BANKS{push}} & push_bank;

  // Taken entry
  // Its fields are read in the next cycle, while the entry cannot yet be written again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= select;
    end
  end

  always_comb begin
    taken_bank_select = '0;
    taken_row = '0;
    taken_suffix = '0;
    taken_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      taken_bank_select = taken_bank_select | ({BANKS{taken[e]}} & entry_bank[e]);
      taken_row = taken_row | ({8{taken[e]}} & entry_row[e]);
      taken_suffix = taken_suffix | ({19{taken[e]}} & entry_suffix[e]);
      taken_slot = taken_slot | ({5{taken[e]}} & entry_slot[e]);
    end
  end

  always_comb begin
    taken_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken_bank = taken_bank | ({3{taken_bank_select[b]}} & 3'(b));
    end
  end

  assign occupied = |entry_valid;

  // Valid bits and the credit pulse
  // Assertions wait for eight cycles of reset, because registers power up random in
  // gate-level runs, where a reset input can also look low for a cycle or two at first.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      credit <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~select) | ({DEPTH{push}} & write_select);
      credit <= pop;

      if (reset_cycles[3]) begin
        assert (!(push && full)) else $error("request pool written when full");
        assert (!(|(grant & ~request))) else $error("bank granted a pool with no request for it");
      end
    end
  end

endmodule
