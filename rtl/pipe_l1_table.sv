// First-level table of one pipe in eight 256x64 macros. A lookup reads one macro in cycle 1,
// and the word and entry are selected and registered in cycle 2. An L1 write is held for two
// cycles so that it takes the macro port in the cycle after its write slot. While the BIST
// engine is active it drives all eight macros, and their read data is checked here.
module pipe_l1_table (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic lookup_valid,
  input logic [10:0] lookup_index,
  input logic [1:0] lookup_entry,
  output logic [15:0] entry,
  input logic upd_valid,
  input logic upd_all,
  input logic [10:0] upd_index,
  input logic [63:0] upd_data,
  input logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic bist_fail,
  output logic [2:0] bist_macro
);

  // Write port registers
  logic upd_valid_q;
  logic upd_all_q;
  logic [10:0] upd_index_q;
  logic [63:0] upd_data_q;
  logic write_valid_q;
  logic write_all_q;
  logic [10:0] write_index_q;
  logic [63:0] write_data_q;
  logic upd_data_clk;
  logic write_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      write_valid_q <= upd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    upd_all_q <= upd_all;
    upd_index_q <= upd_index;
    write_all_q <= upd_all_q;
    write_index_q <= upd_index_q;
  end

  lpm_clock_gate u_upd_data_gate (
    .clk(clk),
    .enable(upd_valid),
    .scan_en(scan_en),
    .gclk(upd_data_clk)
  );

  always_ff @(posedge upd_data_clk) begin
    upd_data_q <= upd_data;
  end

  lpm_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(upd_valid_q),
    .scan_en(scan_en),
    .gclk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= upd_data_q;
  end

  // BIST engine
  logic bist_start_q;
  logic bist_active;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic check_valid;
  logic check_bit;
  logic [7:0] mismatch_q;

  always_ff @(posedge clk) begin
    bist_start_q <= bist_start;
  end

  lpm_bist #(
    .MACROS(8),
    .LATENCY(2)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start_q),
    .active(bist_active),
    .active_next(),
    .done(bist_done),
    .fail(bist_fail),
    .fail_macro(bist_macro),
    .mem_ce(bist_ce),
    .mem_we(bist_we),
    .mem_addr(bist_addr),
    .mem_wbit(bist_wbit),
    .chk_valid(check_valid),
    .chk_bit(check_bit),
    .mismatch(mismatch_q)
  );

  assign bist_busy = bist_active;

  // Macro port
  // The write slot keeps lookups off the port in the cycle of a write, and the engine owns
  // the port only while the pipe is disabled.
  logic [7:0] macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata [8];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (bist_active) begin
        macro_ce[macro] = bist_ce;
      end else begin
        macro_ce[macro] = (write_valid_q && (write_all_q || write_index_q[10:8] == 3'(macro)))
                          || (lookup_valid && lookup_index[10:8] == 3'(macro));
      end
    end
  end

  always_comb begin
    if (bist_active) begin
      macro_we = bist_we;
      macro_addr = bist_addr;
      macro_wdata = {64{bist_wbit}};
    end else if (write_valid_q) begin
      macro_we = 1'b1;
      macro_addr = write_index_q[7:0];
      macro_wdata = write_data_q;
    end else begin
      macro_we = 1'b0;
      macro_addr = lookup_index[7:0];
      macro_wdata = write_data_q;
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    lpm_sram_l1 u_sram (
      .clk(clk),
      .ce(macro_ce[macro]),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata[macro])
    );

    always_ff @(posedge clk) begin
      mismatch_q[macro] <= check_valid && macro_rdata[macro] != {64{check_bit}};
    end
  end

  // Word and entry select
  logic [2:0] macro_select_q;
  logic [1:0] entry_select_q;
  logic [63:0] word;
  logic [15:0] entry_q;

  always_ff @(posedge clk) begin
    macro_select_q <= lookup_index[10:8];
    entry_select_q <= lookup_entry;
  end

  assign word = macro_rdata[macro_select_q];

  always_ff @(posedge clk) begin
    entry_q <= word[16*entry_select_q+:16];
  end

  assign entry = entry_q;

  // Assertions wait for eight cycles of reset, because registers power up random in
  // gate-level runs, where a reset input can also look low for a cycle or two at first.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Port conflicts
  always @(posedge clk) begin
    if (rst_n && reset_cycles[3]) begin
      assert (!(lookup_valid && write_valid_q))
      else $error("lookup and L1 write on the macro port in one cycle");
      assert (!(lookup_valid && bist_active))
      else $error("lookup while the BIST engine owns the macros");
    end
  end

endmodule
