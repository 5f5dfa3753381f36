// Core-domain control: command sequencer, registers, the banks' BIST engine and the partition fan-out
module lpm_control (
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
  output logic rsp_push,
  output logic [7:0] rsp_addr,
  output logic [15:0] rsp_data,
  input logic rsp_full,

  output logic [3:0] upd_valid,
  output logic [3:0] upd_all,
  output logic [3:0][10:0] upd_index,
  output logic [3:0][63:0] upd_data,
  output logic [3:0] ctl_enable,
  output logic [3:0] ctl_bist_start,
  input logic [3:0] ctl_idle,
  input logic [3:0] ctl_bist_done,
  input logic [3:0] ctl_bist_fail,
  input logic [3:0][2:0] ctl_bist_macro,
  input logic [3:0] pipe_rsp_valid,
  input logic [3:0] dreq_valid,

  output logic bwr_valid,
  output logic bwr_all,
  output logic [10:0] bwr_bucket,
  output logic [255:0] bwr_data,
  input logic spine_idle,

  output logic bist_active,
  output logic bist_active_next,
  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_wbit,
  output logic bist_chk_valid,
  output logic bist_chk_bit,
  input logic [7:0] bist_mismatch
);

  // Sequencer
  logic write_valid;
  logic write_all;
  logic [10:0] write_index;
  logic [63:0] write_data;
  logic enable;
  logic bist_start;
  logic [3:0] pipe_idle;
  logic [4:0] bist_done;
  logic [4:0] bist_fail;
  logic [4:0][2:0] bist_macro;
  logic [15:0] last_seq;
  logic seq_error;
  logic bist_running;
  logic bist_begin;
  logic bist_finish;

  ctl_sequencer u_sequencer (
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
    .rsp_push(rsp_push),
    .rsp_addr(rsp_addr),
    .rsp_full(rsp_full),
    .write_valid(write_valid),
    .write_all(write_all),
    .write_index(write_index),
    .write_data(write_data),
    .enable(enable),
    .bist_start(bist_start),
    .bwr_valid(bwr_valid),
    .bwr_all(bwr_all),
    .bwr_bucket(bwr_bucket),
    .bwr_data(bwr_data),
    .pipe_idle(pipe_idle),
    .spine_idle(spine_idle),
    .bist_done(bist_done),
    .last_seq(last_seq),
    .seq_error(seq_error),
    .bist_running(bist_running),
    .bist_begin(bist_begin),
    .bist_finish(bist_finish)
  );

  // Registers
  logic [3:0] rsp_seen;
  logic [3:0] deep_seen;

  ctl_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(enable),
    .bist_running(bist_running),
    .last_seq(last_seq),
    .seq_error(seq_error),
    .frame_error(frame_error),
    .bist_begin(bist_begin),
    .bist_finish(bist_finish),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro(bist_macro),
    .rsp_seen(rsp_seen),
    .deep_seen(deep_seen),
    .read_addr(cmd_value[7:0]),
    .read_data(rsp_data)
  );

  // One register stage per partition, placed beside it
  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_fanout
    ctl_fanout u_fanout (
      .clk(clk),
      .rst_n(rst_n),
      .write_valid(write_valid),
      .write_all(write_all),
      .write_index(write_index),
      .write_data(write_data),
      .enable(enable),
      .bist_start(bist_start),
      .upd_valid(upd_valid[pipe]),
      .upd_all(upd_all[pipe]),
      .upd_index(upd_index[pipe]),
      .upd_data(upd_data[pipe]),
      .ctl_enable(ctl_enable[pipe]),
      .ctl_bist_start(ctl_bist_start[pipe]),
      .ctl_idle(ctl_idle[pipe]),
      .ctl_bist_done(ctl_bist_done[pipe]),
      .ctl_bist_fail(ctl_bist_fail[pipe]),
      .ctl_bist_macro(ctl_bist_macro[pipe]),
      .pipe_rsp_valid(pipe_rsp_valid[pipe]),
      .dreq_valid(dreq_valid[pipe]),
      .idle(pipe_idle[pipe]),
      .bist_done(bist_done[pipe]),
      .bist_fail(bist_fail[pipe]),
      .bist_macro(bist_macro[pipe]),
      .rsp_seen(rsp_seen[pipe]),
      .deep_seen(deep_seen[pipe])
    );
  end

  // March C- on the eight bucket banks
  // The spine returns a bank's compare three cycles after the engine drives
  // the bank: bank read, capture flops at the pins, then the mismatch register.
  lpm_bist #(
    .MACROS(8),
    .LATENCY(3)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .active(bist_active),
    .active_next(bist_active_next),
    .done(bist_done[4]),
    .fail(bist_fail[4]),
    .fail_macro(bist_macro[4]),
    .mem_ce(bist_ce),
    .mem_we(bist_we),
    .mem_addr(bist_addr),
    .mem_wbit(bist_wbit),
    .chk_valid(bist_chk_valid),
    .chk_bit(bist_chk_bit),
    .mismatch(bist_mismatch)
  );

endmodule
