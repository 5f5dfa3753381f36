// Celaeno-LPM top level: four pipe partitions, the bucket spine, the ring node and the update control
module celaeno_lpm (
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n,

  input logic p0_req_valid,
  output logic p0_req_ready,
  input logic [31:0] p0_req_addr,
  input logic [11:0] p0_req_tag,
  output logic p0_rsp_valid,
  output logic [11:0] p0_rsp_hop,
  output logic [11:0] p0_rsp_tag,
  output logic p0_rsp_miss,

  input logic p1_req_valid,
  output logic p1_req_ready,
  input logic [31:0] p1_req_addr,
  input logic [11:0] p1_req_tag,
  output logic p1_rsp_valid,
  output logic [11:0] p1_rsp_hop,
  output logic [11:0] p1_rsp_tag,
  output logic p1_rsp_miss,

  input logic p2_req_valid,
  output logic p2_req_ready,
  input logic [31:0] p2_req_addr,
  input logic [11:0] p2_req_tag,
  output logic p2_rsp_valid,
  output logic [11:0] p2_rsp_hop,
  output logic [11:0] p2_rsp_tag,
  output logic p2_rsp_miss,

  input logic p3_req_valid,
  output logic p3_req_ready,
  input logic [31:0] p3_req_addr,
  input logic [11:0] p3_req_tag,
  output logic p3_rsp_valid,
  output logic [11:0] p3_rsp_hop,
  output logic [11:0] p3_rsp_tag,
  output logic p3_rsp_miss,

  input logic ring_in_valid,
  input logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  input logic scan_en,
  input logic [26:0] scan_in,
  output logic [26:0] scan_out
);

  // Reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  lpm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  lpm_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_rst_sync_n)
  );

  // Core reset distribution
  // Every partition registers its core_rst_n pin once more before its logic
  // uses it, so the spine, the control and the ring's core side get a second
  // stage here. All of the core domain then enters and leaves reset on the
  // same edge. These registers are duplicates on purpose and must not be
  // merged by synthesis.
  logic [3:0] pipe_rst_n_q;
  logic spine_rst_stage_q;
  logic spine_rst_n_q;
  logic control_rst_stage_q;
  logic control_rst_n_q;
  logic ring_core_rst_stage_q;
  logic ring_core_rst_n_q;

  always_ff @(posedge core_clk) begin
    pipe_rst_n_q <= {4{core_rst_sync_n}};
    spine_rst_stage_q <= core_rst_sync_n;
    spine_rst_n_q <= spine_rst_stage_q;
    control_rst_stage_q <= core_rst_sync_n;
    control_rst_n_q <= control_rst_stage_q;
    ring_core_rst_stage_q <= core_rst_sync_n;
    ring_core_rst_n_q <= ring_core_rst_stage_q;
  end

  // Deep requests and responses
  logic [3:0] dreq_valid;
  logic [3:0][10:0] dreq_bucket;
  logic [3:0][18:0] dreq_suffix;
  logic [3:0][4:0] dreq_slot;
  logic [3:0] dreq_credit;
  logic [3:0] drsp_valid;
  logic [3:0][4:0] drsp_slot;
  logic [3:0][11:0] drsp_hop;
  logic [3:0] drsp_miss;

  // L1 writes and partition control
  logic [3:0] upd_valid;
  logic [3:0] upd_all;
  logic [3:0][10:0] upd_index;
  logic [3:0][63:0] upd_data;
  logic [3:0] ctl_enable;
  logic [3:0] ctl_bist_start;
  logic [3:0] ctl_idle;
  logic [3:0] ctl_bist_done;
  logic [3:0] ctl_bist_fail;
  logic [3:0][2:0] ctl_bist_macro;
  logic [3:0] pipe_rsp_valid;

  assign p0_rsp_valid = pipe_rsp_valid[0];
  assign p1_rsp_valid = pipe_rsp_valid[1];
  assign p2_rsp_valid = pipe_rsp_valid[2];
  assign p3_rsp_valid = pipe_rsp_valid[3];

  // Pipe partitions
  lpm_pipe u_pipe0 (
    .core_clk(core_clk),
    .core_rst_n(pipe_rst_n_q[0]),
    .pipe_req_valid(p0_req_valid),
    .pipe_req_ready(p0_req_ready),
    .pipe_req_addr(p0_req_addr),
    .pipe_req_tag(p0_req_tag),
    .pipe_rsp_valid(pipe_rsp_valid[0]),
    .pipe_rsp_hop(p0_rsp_hop),
    .pipe_rsp_tag(p0_rsp_tag),
    .pipe_rsp_miss(p0_rsp_miss),
    .dreq_valid(dreq_valid[0]),
    .dreq_bucket(dreq_bucket[0]),
    .dreq_suffix(dreq_suffix[0]),
    .dreq_slot(dreq_slot[0]),
    .dreq_credit(dreq_credit[0]),
    .drsp_valid(drsp_valid[0]),
    .drsp_slot(drsp_slot[0]),
    .drsp_hop(drsp_hop[0]),
    .drsp_miss(drsp_miss[0]),
    .upd_valid(upd_valid[0]),
    .upd_all(upd_all[0]),
    .upd_index(upd_index[0]),
    .upd_data(upd_data[0]),
    .ctl_enable(ctl_enable[0]),
    .ctl_bist_start(ctl_bist_start[0]),
    .ctl_idle(ctl_idle[0]),
    .ctl_bist_busy(),
    .ctl_bist_done(ctl_bist_done[0]),
    .ctl_bist_fail(ctl_bist_fail[0]),
    .ctl_bist_macro(ctl_bist_macro[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  lpm_pipe u_pipe1 (
    .core_clk(core_clk),
    .core_rst_n(pipe_rst_n_q[1]),
    .pipe_req_valid(p1_req_valid),
    .pipe_req_ready(p1_req_ready),
    .pipe_req_addr(p1_req_addr),
    .pipe_req_tag(p1_req_tag),
    .pipe_rsp_valid(pipe_rsp_valid[1]),
    .pipe_rsp_hop(p1_rsp_hop),
    .pipe_rsp_tag(p1_rsp_tag),
    .pipe_rsp_miss(p1_rsp_miss),
    .dreq_valid(dreq_valid[1]),
    .dreq_bucket(dreq_bucket[1]),
    .dreq_suffix(dreq_suffix[1]),
    .dreq_slot(dreq_slot[1]),
    .dreq_credit(dreq_credit[1]),
    .drsp_valid(drsp_valid[1]),
    .drsp_slot(drsp_slot[1]),
    .drsp_hop(drsp_hop[1]),
    .drsp_miss(drsp_miss[1]),
    .upd_valid(upd_valid[1]),
    .upd_all(upd_all[1]),
    .upd_index(upd_index[1]),
    .upd_data(upd_data[1]),
    .ctl_enable(ctl_enable[1]),
    .ctl_bist_start(ctl_bist_start[1]),
    .ctl_idle(ctl_idle[1]),
    .ctl_bist_busy(),
    .ctl_bist_done(ctl_bist_done[1]),
    .ctl_bist_fail(ctl_bist_fail[1]),
    .ctl_bist_macro(ctl_bist_macro[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  lpm_pipe u_pipe2 (
    .core_clk(core_clk),
    .core_rst_n(pipe_rst_n_q[2]),
    .pipe_req_valid(p2_req_valid),
    .pipe_req_ready(p2_req_ready),
    .pipe_req_addr(p2_req_addr),
    .pipe_req_tag(p2_req_tag),
    .pipe_rsp_valid(pipe_rsp_valid[2]),
    .pipe_rsp_hop(p2_rsp_hop),
    .pipe_rsp_tag(p2_rsp_tag),
    .pipe_rsp_miss(p2_rsp_miss),
    .dreq_valid(dreq_valid[2]),
    .dreq_bucket(dreq_bucket[2]),
    .dreq_suffix(dreq_suffix[2]),
    .dreq_slot(dreq_slot[2]),
    .dreq_credit(dreq_credit[2]),
    .drsp_valid(drsp_valid[2]),
    .drsp_slot(drsp_slot[2]),
    .drsp_hop(drsp_hop[2]),
    .drsp_miss(drsp_miss[2]),
    .upd_valid(upd_valid[2]),
    .upd_all(upd_all[2]),
    .upd_index(upd_index[2]),
    .upd_data(upd_data[2]),
    .ctl_enable(ctl_enable[2]),
    .ctl_bist_start(ctl_bist_start[2]),
    .ctl_idle(ctl_idle[2]),
    .ctl_bist_busy(),
    .ctl_bist_done(ctl_bist_done[2]),
    .ctl_bist_fail(ctl_bist_fail[2]),
    .ctl_bist_macro(ctl_bist_macro[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  lpm_pipe u_pipe3 (
    .core_clk(core_clk),
    .core_rst_n(pipe_rst_n_q[3]),
    .pipe_req_valid(p3_req_valid),
    .pipe_req_ready(p3_req_ready),
    .pipe_req_addr(p3_req_addr),
    .pipe_req_tag(p3_req_tag),
    .pipe_rsp_valid(pipe_rsp_valid[3]),
    .pipe_rsp_hop(p3_rsp_hop),
    .pipe_rsp_tag(p3_rsp_tag),
    .pipe_rsp_miss(p3_rsp_miss),
    .dreq_valid(dreq_valid[3]),
    .dreq_bucket(dreq_bucket[3]),
    .dreq_suffix(dreq_suffix[3]),
    .dreq_slot(dreq_slot[3]),
    .dreq_credit(dreq_credit[3]),
    .drsp_valid(drsp_valid[3]),
    .drsp_slot(drsp_slot[3]),
    .drsp_hop(drsp_hop[3]),
    .drsp_miss(drsp_miss[3]),
    .upd_valid(upd_valid[3]),
    .upd_all(upd_all[3]),
    .upd_index(upd_index[3]),
    .upd_data(upd_data[3]),
    .ctl_enable(ctl_enable[3]),
    .ctl_bist_start(ctl_bist_start[3]),
    .ctl_idle(ctl_idle[3]),
    .ctl_bist_busy(),
    .ctl_bist_done(ctl_bist_done[3]),
    .ctl_bist_fail(ctl_bist_fail[3]),
    .ctl_bist_macro(ctl_bist_macro[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched in the physical flow
  assign scan_out[26:16] = '0;

  // Bucket banks, compare and crossbars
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
  logic [7:0] bist_mismatch;
  logic spine_idle;

  lpm_spine u_spine (
    .core_clk(core_clk),
    .rst_n(spine_rst_n_q),
    .scan_en(scan_en),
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
    .bist_active(bist_active),
    .bist_active_next(bist_active_next),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .bist_chk_valid(bist_chk_valid),
    .bist_chk_bit(bist_chk_bit),
    .bist_mismatch(bist_mismatch),
    .idle(spine_idle)
  );

  // Ring node and command FIFO
  logic cmd_valid;
  logic cmd_take;
  logic [3:0] cmd_op;
  logic [15:0] cmd_seq;
  logic [10:0] cmd_bucket;
  logic [255:0] cmd_bucket_data;
  logic [10:0] cmd_index;
  logic [63:0] cmd_l1_data;
  logic [15:0] cmd_value;
  logic frame_error;
  logic rsp_push;
  logic [7:0] rsp_addr;
  logic [15:0] rsp_data;
  logic rsp_full;

  lpm_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(ring_core_rst_n_q),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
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
    .rsp_full(rsp_full)
  );

  // Sequencer, registers, fan-out and the banks' BIST engine
  lpm_control u_control (
    .clk(core_clk),
    .rst_n(control_rst_n_q),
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

endmodule
