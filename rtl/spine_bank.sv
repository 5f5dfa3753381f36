// One bucket bank: port register, macro, capture flops and compare.
// The port register takes the granted pipe or a bucket write at the end of the
// arbitration cycle. In the next cycle the row comes from the entry that pipe's
// pool took, and the macro samples it, so the age compare never has to reach the
// macro pins. The word is captured at the pin edge after every read and compared
// in the following cycle. The BIST engine drives the macro past the port register
// to keep its three-cycle read latency.
module spine_bank
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // lookups from the request pools
  input  logic [3:0]             grant,
  input  logic [3:0]             pool_taken,        // each pool took this bank, a cycle after the grant
  input  logic [3:0][7:0]        pool_row,
  input  logic [3:0][18:0]       pool_suffix,
  output logic [11:0]            result_hop,
  output logic                   result_miss,

  // bucket write
  input  logic                   write_request,
  input  logic [7:0]             write_row,         // a cycle after write_request
  input  logic [BUCKET_BITS-1:0] write_data,

  // BIST engine
  input  logic                   bist_active_next,
  input  logic                   bist_wbit,
  output logic                   bist_active,       // this bank's copy, for the spine's check
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_chk_valid,
  input  logic                   bist_chk_bit,
  output logic                   bist_mismatch
);

  logic [3:0] port_pipe;
  logic port_ce;
  logic port_we;
  logic [7:0] port_addr;
  logic [18:0] port_suffix;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [BUCKET_BITS-1:0] read_data;
  logic [BUCKET_BITS-1:0] macro_wdata;
  logic read_done;
  logic [18:0] read_suffix;
  logic capture_clk;
  logic [BUCKET_BITS-1:0] captured_word;
  logic [18:0] captured_suffix;
  logic [11:0] match_hop;
  logic match_miss;

  // Port register
  // A bucket write has the bank to itself, since the arbiter grants no
  // lookup while write_request is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pipe <= '0;
      port_we <= 1'b0;
    end else begin
      port_pipe <= grant;
      port_we <= write_request;
    end
  end

  // Taken request
  // A granted pipe that took another bank leaves its row here with the chip enable low.
  always_comb begin
    port_ce = port_we || (|(port_pipe & pool_taken));
    port_addr = {8{port_we}} & write_row;
    port_suffix = '0;
    for (int p = 0; p < 4; p++) begin
      port_addr = port_addr | ({8{port_pipe[p]}} & pool_row[p]);
      port_suffix = port_suffix | ({19{port_pipe[p]}} & pool_suffix[p]);
    end
  end

  // BIST-active copy
  // The engine's own register sits at the spine's south end, and one register there could
  // not select the write data at every bank's pins in one cycle. Each bank keeps a copy,
  // loaded from the engine's next value, beside its pins.
  spine_bist_copy u_bist_copy (
    .clk(clk),
    .rst_n(rst_n),
    .active_next(bist_active_next),
    .active(bist_active)
  );

  // Macro
  always_comb begin
    if (bist_active) begin
      macro_ce = bist_ce;
      macro_we = bist_we;
      macro_addr = bist_addr;
    end else begin
      macro_ce = port_ce;
      macro_we = port_we;
      macro_addr = port_addr;
    end
  end

  assign macro_wdata = bist_active ? {BUCKET_BITS{bist_wbit}} : write_data;

  lpm_sram_bank u_sram (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(read_data)
  );

  // Read marker and suffix for the capture cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_ce && !macro_we;
    end
  end

  always_ff @(posedge clk) begin
    read_suffix <= port_suffix;
  end

  // Capture at the pin edge
  // The macro's output is defined only in the cycle after a read, so the
  // capture flops are clocked only then.
  lpm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= read_data;
    captured_suffix <= read_suffix;
  end

  // Compare and result
  spine_match u_match (
    .bucket(captured_word),
    .suffix(captured_suffix),
    .hop(match_hop),
    .miss(match_miss)
  );

  always_ff @(posedge clk) begin
    result_hop <= match_hop;
    result_miss <= match_miss;
  end

  // BIST check of the captured word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_chk_valid && (bist_chk_bit ? !(&captured_word) : |captured_word);
    end
  end

endmodule
