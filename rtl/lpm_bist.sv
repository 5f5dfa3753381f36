// March C- engine that tests a group of macros in parallel. It walks the six elements over
// 256 words, one operation a cycle, and drives the same operation to every macro from
// registers. The macro side compares each read with chk_bit, and the engine collects the
// mismatch flags LATENCY cycles after the read. A run leaves every word at zero.
module lpm_bist #(
  parameter int MACROS = 8,
  parameter int LATENCY = 2
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  output logic active,
  output logic active_next,     // the BIST-active register's next value, for its copies
  output logic done,
  output logic fail,
  output logic [2:0] fail_macro,
  output logic mem_ce,
  output logic mem_we,
  output logic [7:0] mem_addr,
  output logic mem_wbit,
  output logic chk_valid,
  output logic chk_bit,
  input logic [MACROS-1:0] mismatch
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic bist_active_q;
  logic [2:0] element_q;
  logic phase_q;
  logic [7:0] address_q;
  logic mem_ce_q;
  logic mem_we_q;
  logic mem_wbit_q;
  logic [LATENCY-1:0] read_pipe_q;
  logic [LATENCY-2:0] bit_pipe_q;
  logic [MACROS-1:0] fail_mask_q;
  logic done_q;
  logic fail_q;
  logic [2:0] fail_macro_q;

  // March C- sequence
  // Elements 0 and 5 have one operation, elements 1 to 4 a read and then a write. Elements 3
  // and 4 run downwards.
  logic two_ops;
  logic descending;
  logic last_address;
  logic step_address;
  logic element_end;
  logic run_end;
  logic [2:0] next_element;
  logic next_phase;
  logic [7:0] next_address;

  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign step_address = !two_ops || phase_q;
  assign element_end = step_address && last_address;
  assign next_phase = !step_address;

  always_comb begin
    next_element = element_q;
    next_address = address_q;
    if (element_end) begin
      next_element = element_q + 3'd1;
      next_address = element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
    end else if (step_address) begin
      next_address = descending ? address_q - 8'd1 : address_q + 8'd1;
    end
  end

  // The run ends in the cycle that samples the flags of the last read.
  assign run_end = bist_active_q && !mem_ce_q && read_pipe_q[LATENCY-2:0] == '0;

  // Operation registers
  // The write bit doubles as the expected read bit, since the macros ignore it on a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      mem_ce_q <= 1'b0;
    end else if (start) begin
      bist_active_q <= 1'b1;
      mem_ce_q <= 1'b1;
    end else if (run_end) begin
      bist_active_q <= 1'b0;
    end else if (mem_ce_q && element_end && element_q == LAST_ELEMENT) begin
      mem_ce_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= 3'd0;
      phase_q <= 1'b0;
      address_q <= 8'd0;
      mem_we_q <= 1'b1;
      mem_wbit_q <= 1'b0;
    end else if (mem_ce_q) begin
      element_q <= next_element;
      phase_q <= next_phase;
      address_q <= next_address;
      mem_we_q <= next_element == 3'd0 || next_phase;
      mem_wbit_q <= next_element != 3'd0 && (next_phase ^ !next_element[0]);
    end
  end

  // Check pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[LATENCY-2:0], mem_ce_q && !mem_we_q};
    end
  end

  always_ff @(posedge clk) begin
    bit_pipe_q[0] <= mem_wbit_q;
    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      bit_pipe_q[stage] <= bit_pipe_q[stage-1];
    end
  end

  // Result collection
  logic [MACROS-1:0] fail_mask_next;
  logic [2:0] lowest_failing;

  assign fail_mask_next = fail_mask_q | (read_pipe_q[LATENCY-1] ? mismatch : '0);

  always_comb begin
    lowest_failing = 3'd0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (fail_mask_next[macro]) begin
        lowest_failing = 3'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fail_mask_q <= '0;
    end else begin
      fail_mask_q <= fail_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 3'd0;
    end else if (start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      fail_macro_q <= 3'd0;
    end else if (run_end) begin
      done_q <= 1'b1;
      fail_q <= |fail_mask_next;
      fail_macro_q <= lowest_failing;
    end else begin
      done_q <= 1'b0;
    end
  end

  assign active = bist_active_q;
  assign active_next = start || (bist_active_q && !run_end);
  assign done = done_q;
  assign fail = fail_q;
  assign fail_macro = fail_macro_q;
  assign mem_ce = mem_ce_q;
  assign mem_we = mem_we_q;
  assign mem_addr = address_q;
  assign mem_wbit = mem_wbit_q;
  assign chk_valid = read_pipe_q[LATENCY-2];
  assign chk_bit = bit_pipe_q[LATENCY-2];

endmodule
