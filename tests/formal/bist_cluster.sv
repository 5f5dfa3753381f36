// The control and the four partitions' BIST engines, cut from the rest of the top
module bist_cluster #(
  parameter logic [3:0] STUCK = 4'b0000,
  parameter bit QUALIFY_RESPONSE = 1'b1
) (
  input logic clk,
  input logic rst_n,

  input logic cmd_valid,
  output logic cmd_take,
  input logic [3:0] cmd_op,
  input logic [15:0] cmd_seq,
  input logic [10:0] cmd_bucket,
  input logic [255:0] cmd_bucket_data,
  input logic [10:0] cmd_index,
  input logic [63:0] cmd_l1_data,
  input logic [15:0] cmd_value,
  input logic frame_error,
  input logic rsp_full,
  input logic [3:0] ctl_idle,
  input logic [3:0] pipe_rsp_valid,
  input logic [3:0] dreq_valid,
  input logic spine_idle,
  input logic [7:0] bist_mismatch,
  input logic [3:0][7:0] pipe_mismatch,

  output logic [680:0] observed
);

  // Control
  logic rsp_push;
  logic [7:0] rsp_addr;
  logic [15:0] rsp_data;
  logic [3:0] upd_valid;
  logic [3:0] upd_all;
  logic [3:0][10:0] upd_index;
  logic [3:0][63:0] upd_data;
  logic [3:0] ctl_enable;
  logic [3:0] ctl_bist_start;
  logic [3:0] ctl_bist_done;
  logic [3:0] ctl_bist_fail;
  logic [3:0][2:0] ctl_bist_macro;
  logic bwr_valid;
  logic bwr_all;
  logic [10:0] bwr_bucket;
  logic [255:0] bwr_data;
  logic bist_active;
  logic bist_active_next;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic bist_chk_valid;
  logic bist_chk_bit;

  lpm_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_take(cmd_take),
    .cmd_op(cmd_op),
    .cmd_seq(cmd_seq),
    .cmd_bucket(cmd_bucket),
    .cmd_bucket_data(cmd_bucket_data),
    .cmd_index(cmd_index),
    .cmd_l1_data(cmd_l1_data),
    .cmd_value(cmd_value),
    .frame_error(frame_error),
    .rsp_push(rsp_push),
    .rsp_addr(rsp_addr),
    .rsp_data(rsp_data),
    .rsp_full(rsp_full),
    .upd_valid(upd_valid),
    .upd_all(upd_all),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .ctl_enable(ctl_enable),
    .ctl_bist_start(ctl_bist_start),
    .ctl_idle(ctl_idle),
    .ctl_bist_done(ctl_bist_done),
    .ctl_bist_fail(ctl_bist_fail),
    .ctl_bist_macro(ctl_bist_macro),
    .pipe_rsp_valid(pipe_rsp_valid),
    .dreq_valid(dreq_valid),
    .bwr_valid(bwr_valid),
    .bwr_all(bwr_all),
    .bwr_bucket(bwr_bucket),
    .bwr_data(bwr_data),
    .spine_idle(spine_idle),
    .bist_active(bist_active),
    .bist_active_next(bist_active_next),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_chk_valid(bist_chk_valid),
    .bist_chk_bit(bist_chk_bit),
    .bist_mismatch(bist_mismatch)
  );

  // Partition engines
  // Each one is wired as in pipe_l1_table: a start register without reset, LATENCY 2, and
  // the partition's reset, which leaves reset in the same cycle as the control's.
  logic [3:0] bist_start_q;
  logic [3:0] pipe_active;
  logic [3:0] pipe_ce;
  logic [3:0] pipe_we;
  logic [3:0][7:0] pipe_addr;
  logic [3:0] pipe_wbit;
  logic [3:0] pipe_chk_valid;
  logic [3:0] pipe_chk_bit;

  always_ff @(posedge clk) begin
    bist_start_q <= ctl_bist_start;
  end

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    if (STUCK[pipe]) begin : g_stuck
      lpm_bist_stuck #(
        .MACROS(8),
        .LATENCY(2)
      ) u_bist (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start_q[pipe]),
        .active(pipe_active[pipe]),
        .active_next(),
        .done(ctl_bist_done[pipe]),
        .fail(ctl_bist_fail[pipe]),
        .fail_macro(ctl_bist_macro[pipe]),
        .mem_ce(pipe_ce[pipe]),
        .mem_we(pipe_we[pipe]),
        .mem_addr(pipe_addr[pipe]),
        .mem_wbit(pipe_wbit[pipe]),
        .chk_valid(pipe_chk_valid[pipe]),
        .chk_bit(pipe_chk_bit[pipe]),
        .mismatch(pipe_mismatch[pipe])
      );
    end else begin : g_intact
      lpm_bist #(
        .MACROS(8),
        .LATENCY(2)
      ) u_bist (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start_q[pipe]),
        .active(pipe_active[pipe]),
        .active_next(),
        .done(ctl_bist_done[pipe]),
        .fail(ctl_bist_fail[pipe]),
        .fail_macro(ctl_bist_macro[pipe]),
        .mem_ce(pipe_ce[pipe]),
        .mem_we(pipe_we[pipe]),
        .mem_addr(pipe_addr[pipe]),
        .mem_wbit(pipe_wbit[pipe]),
        .chk_valid(pipe_chk_valid[pipe]),
        .chk_bit(pipe_chk_bit[pipe]),
        .mismatch(pipe_mismatch[pipe])
      );
    end
  end

  // Everything that leaves the cluster, except cmd_take
  // The response FIFO stores rsp_addr and rsp_data only with rsp_push, so they count only
  // then. That holds in functional mode, where scan_en is low and the row clock gates are
  // closed without a push.
  logic [23:0] response;

  assign response = rsp_push || !QUALIFY_RESPONSE ? {rsp_addr, rsp_data} : 24'd0;

  assign observed = {rsp_push, response, upd_valid, upd_all, upd_index, upd_data, ctl_enable,
                     ctl_bist_start, bwr_valid, bwr_all, bwr_bucket, bwr_data, bist_active, bist_active_next,
                     bist_ce, bist_we, bist_addr, bist_wbit, bist_chk_valid, bist_chk_bit, pipe_active, pipe_ce,
                     pipe_we, pipe_addr, pipe_wbit, pipe_chk_valid, pipe_chk_bit};

endmodule
