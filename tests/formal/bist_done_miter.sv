// Miter of the BIST cluster against a copy whose partition 3 engine holds bist_active_q at 1
// in run_end. The helper assertions are the invariants that make the output check inductive.
module bist_done_miter
  import lpm_pkg::*;
#(
  parameter bit QUALIFY_RESPONSE = 1'b1,
  parameter bit COMPARE_DONE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic fifo_active,
  input logic fifo_empty,
  input logic [17:0] fifo_word,
  input logic rsp_full,
  input logic [3:0] ctl_idle,
  input logic [3:0] pipe_rsp_valid,
  input logic [3:0] dreq_valid,
  input logic spine_idle,
  input logic [7:0] bist_mismatch,
  input logic [3:0][7:0] pipe_mismatch
);

  // Command assembler
  // One assembler serves both copies and follows the intact copy's cmd_take, which is
  // sound because the two copies' cmd_take must agree in every cycle.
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

  ring_assembler u_assembler (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .fifo_active(fifo_active),
    .fifo_empty(fifo_empty),
    .fifo_word(fifo_word),
    .fifo_pop(),
    .cmd_valid(cmd_valid),
    .cmd_take(cmd_take),
    .cmd_op(cmd_op),
    .cmd_seq(cmd_seq),
    .cmd_bucket(cmd_bucket),
    .cmd_bucket_data(cmd_bucket_data),
    .cmd_index(cmd_index),
    .cmd_l1_data(cmd_l1_data),
    .cmd_value(cmd_value),
    .frame_error(frame_error)
  );

  // Intact and stuck copies
  logic stuck_cmd_take;
  logic [680:0] intact_observed;
  logic [680:0] stuck_observed;

  bist_cluster #(
    .STUCK(4'b0000),
    .QUALIFY_RESPONSE(QUALIFY_RESPONSE)
  ) u_intact (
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
    .rsp_full(rsp_full),
    .ctl_idle(ctl_idle),
    .pipe_rsp_valid(pipe_rsp_valid),
    .dreq_valid(dreq_valid),
    .spine_idle(spine_idle),
    .bist_mismatch(bist_mismatch),
    .pipe_mismatch(pipe_mismatch),
    .observed(intact_observed)
  );

  bist_cluster #(
    .STUCK(4'b1000),
    .QUALIFY_RESPONSE(QUALIFY_RESPONSE)
  ) u_stuck (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_take(stuck_cmd_take),
    .cmd_op(cmd_op),
    .cmd_seq(cmd_seq),
    .cmd_bucket(cmd_bucket),
    .cmd_bucket_data(cmd_bucket_data),
    .cmd_index(cmd_index),
    .cmd_l1_data(cmd_l1_data),
    .cmd_value(cmd_value),
    .frame_error(frame_error),
    .rsp_full(rsp_full),
    .ctl_idle(ctl_idle),
    .pipe_rsp_valid(pipe_rsp_valid),
    .dreq_valid(dreq_valid),
    .spine_idle(spine_idle),
    .bist_mismatch(bist_mismatch),
    .pipe_mismatch(pipe_mismatch),
    .observed(stuck_observed)
  );

  // Reset
  // The interface asks for at least three cycles of core_rst_n low, and the synchronizer
  // keeps that length, so we allow any reset of two cycles or more. A one-cycle reset can
  // leave a partition engine started while the sequencer is idle.
  logic rst_n_q;
  logic rst_n_qq;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst_n_qq <= rst_n_q;
  end

  always_comb begin
    assume (rst_n_q || !rst_n_qq || !rst_n);
  end

  // Outputs
  // COMPARE_DONE adds the partitions' done flags, which the stuck term changes at once.
  always_comb begin
    assert (stuck_cmd_take == cmd_take);
    assert (stuck_observed == intact_observed);
    assert (!COMPARE_DONE || u_stuck.ctl_bist_done == u_intact.ctl_bist_done);
  end

  // Registers that the stuck term leaves alone
  // The proof script lists every other flip-flop of the cluster in this file.
  always_comb begin
    `include "same_registers.svh"
  end

  // Sequencer state codes, in the order of ctl_sequencer's state_t
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] QUIESCE = 4'd5;
  localparam logic [3:0] BIST_START = 4'd8;
  localparam logic [3:0] BIST_RUN = 4'd9;
  localparam logic [3:0] COMPLETE = 4'd11;

  logic [3:0] state;
  logic bist_command;

  assign state = u_intact.u_control.u_sequencer.state_q;
  assign bist_command = state != IDLE && cmd_op == OP_BIST_START;

  // A command holds the assembler from the cycle it leaves IDLE until it is taken, so its
  // opcode cannot change while it runs.
  always_comb begin
    assert (state <= COMPLETE);
    assert (state == IDLE || cmd_valid);
    assert (!cmd_take || state == IDLE);
    assert (!bist_command || state inside {QUIESCE, BIST_START, BIST_RUN, COMPLETE});
    assert (state != QUIESCE || cmd_op inside {OP_CLEAR, OP_BIST_START});
    assert (!(state inside {BIST_START, BIST_RUN}) || cmd_op == OP_BIST_START);
  end

  // Lockstep of the partition engines
  // All four get the same start and reset, so their control state and done flags agree.
  always_comb begin
    assert (u_intact.bist_start_q[3] == u_intact.bist_start_q[0]);
    assert (u_intact.u_control.g_fanout[3].u_fanout.ctl_bist_start
            == u_intact.u_control.g_fanout[0].u_fanout.ctl_bist_start);
    assert (u_intact.u_control.g_fanout[3].u_fanout.bist_done
            == u_intact.u_control.g_fanout[0].u_fanout.bist_done);
    assert (u_intact.u_control.u_sequencer.done_seen_q[3] == u_intact.u_control.u_sequencer.done_seen_q[0]);
    assert (u_intact.g_pipe[3].g_intact.u_bist.bist_active_q == u_intact.g_pipe[0].g_intact.u_bist.bist_active_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.mem_ce_q == u_intact.g_pipe[0].g_intact.u_bist.mem_ce_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.mem_we_q == u_intact.g_pipe[0].g_intact.u_bist.mem_we_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.mem_wbit_q == u_intact.g_pipe[0].g_intact.u_bist.mem_wbit_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.element_q == u_intact.g_pipe[0].g_intact.u_bist.element_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.phase_q == u_intact.g_pipe[0].g_intact.u_bist.phase_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.address_q == u_intact.g_pipe[0].g_intact.u_bist.address_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.read_pipe_q == u_intact.g_pipe[0].g_intact.u_bist.read_pipe_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.bit_pipe_q == u_intact.g_pipe[0].g_intact.u_bist.bit_pipe_q);
    assert (u_intact.g_pipe[3].g_intact.u_bist.done_q == u_intact.g_pipe[0].g_intact.u_bist.done_q);
  end

  // Partition 3 engine, intact and stuck
  logic engine_active;
  logic engine_done;
  logic engine_fail;
  logic [2:0] engine_macro;
  logic [7:0] engine_mask;
  logic stuck_done;
  logic stuck_fail;
  logic [2:0] stuck_macro;
  logic engine_stale;
  logic [2:0] mask_lowest;

  assign engine_active = u_intact.g_pipe[3].g_intact.u_bist.bist_active_q;
  assign engine_done = u_intact.g_pipe[3].g_intact.u_bist.done_q;
  assign engine_fail = u_intact.g_pipe[3].g_intact.u_bist.fail_q;
  assign engine_macro = u_intact.g_pipe[3].g_intact.u_bist.fail_macro_q;
  assign engine_mask = u_intact.g_pipe[3].g_intact.u_bist.fail_mask_q;
  assign stuck_done = u_stuck.g_pipe[3].g_stuck.u_bist.done_q;
  assign stuck_fail = u_stuck.g_pipe[3].g_stuck.u_bist.fail_q;
  assign stuck_macro = u_stuck.g_pipe[3].g_stuck.u_bist.fail_macro_q;
  assign engine_stale = stuck_fail != engine_fail || stuck_macro != engine_macro;

  always_comb begin
    mask_lowest = 3'd0;
    for (int macro = 7; macro >= 0; macro--) begin
      if (engine_mask[macro]) begin
        mask_lowest = 3'(macro);
      end
    end
  end

  // Set by the intact engine's run_end and cleared by reset. The stuck engine can only
  // show an older result after a reset that no run has followed.
  logic engine_ran_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ran_q <= 1'b0;
    end else if (u_intact.g_pipe[3].g_intact.u_bist.run_end) begin
      engine_ran_q <= 1'b1;
    end
  end

  always_comb begin
    assert (!u_intact.g_pipe[3].g_intact.u_bist.mem_ce_q || engine_active);
    assert (engine_active || u_intact.g_pipe[3].g_intact.u_bist.read_pipe_q == '0);
    assert (!engine_done || stuck_done);
    assert (engine_ran_q || (!engine_fail && engine_macro == 3'd0));
    assert (!engine_ran_q || engine_active || (engine_fail == |engine_mask && engine_macro == mask_lowest));
    assert (!engine_stale || (!engine_ran_q && !engine_active && !engine_done));
  end

  // Partition 3 fan-out register, intact and stuck
  logic fanout_done;
  logic fanout_fail;
  logic [2:0] fanout_macro;
  logic stuck_fanout_done;
  logic stuck_fanout_fail;
  logic [2:0] stuck_fanout_macro;

  assign fanout_done = u_intact.u_control.g_fanout[3].u_fanout.bist_done;
  assign fanout_fail = u_intact.u_control.g_fanout[3].u_fanout.bist_fail;
  assign fanout_macro = u_intact.u_control.g_fanout[3].u_fanout.bist_macro;
  assign stuck_fanout_done = u_stuck.u_control.g_fanout[3].u_fanout.bist_done;
  assign stuck_fanout_fail = u_stuck.u_control.g_fanout[3].u_fanout.bist_fail;
  assign stuck_fanout_macro = u_stuck.u_control.g_fanout[3].u_fanout.bist_macro;

  always_comb begin
    assert (!fanout_done || stuck_fanout_done);
    assert (!fanout_done || (stuck_fanout_fail == fanout_fail && stuck_fanout_macro == fanout_macro));
  end

  // Sequencer done flags
  logic [4:0] done_seen;
  logic [4:0] stuck_done_seen;

  assign done_seen = u_intact.u_control.u_sequencer.done_seen_q;
  assign stuck_done_seen = u_stuck.u_control.u_sequencer.done_seen_q;

  always_comb begin
    assert (stuck_done_seen[4] == done_seen[4]);
    assert (stuck_done_seen[2:0] == done_seen[2:0]);
    assert (!done_seen[3] || stuck_done_seen[3]);
  end

  // Partition 3 start, run and done pulse
  // A run is in flight from the sequencer's bist_start to the fan-out's done pulse, and only
  // while the sequencer waits for it.
  logic run_in_flight;

  assign run_in_flight = u_intact.u_control.u_sequencer.bist_start || u_intact.u_control.g_fanout[3].u_fanout.ctl_bist_start
                         || u_intact.bist_start_q[3] || engine_active || engine_done || fanout_done;

  always_comb begin
    assert (u_intact.u_control.u_sequencer.bist_begin == u_intact.u_control.u_sequencer.bist_start);
    assert (!u_intact.u_control.u_sequencer.bist_start || (bist_command && state == BIST_RUN && done_seen == '0));
    assert (!(bist_command && state == COMPLETE) || done_seen[3]);
    assert (!(state == BIST_RUN && !done_seen[3]) || run_in_flight);
    assert (!((state != BIST_RUN || done_seen[3]) && rst_n_q) || !run_in_flight);
  end

  // BIST result registers
  // A stale result that the stuck copy loads early in a run is overwritten by the run's own
  // done pulse, which the sequencer must see before it completes the command.
  logic result_differs;
  logic [2:0] engine_result_macro;

  assign result_differs = u_stuck.u_control.u_registers.bist_fail_q[3] != u_intact.u_control.u_registers.bist_fail_q[3]
                          || u_stuck.u_control.u_registers.bist_macro_q[3] != u_intact.u_control.u_registers.bist_macro_q[3];
  assign engine_result_macro = engine_fail ? engine_macro : 3'd0;

  always_comb begin
    assert (u_stuck.u_control.u_registers.bist_fail_q[4] == u_intact.u_control.u_registers.bist_fail_q[4]);
    assert (u_stuck.u_control.u_registers.bist_fail_q[2:0] == u_intact.u_control.u_registers.bist_fail_q[2:0]);
    assert (u_stuck.u_control.u_registers.bist_macro_q[4] == u_intact.u_control.u_registers.bist_macro_q[4]);
    assert (u_stuck.u_control.u_registers.bist_macro_q[2:0] == u_intact.u_control.u_registers.bist_macro_q[2:0]);
    assert (!result_differs
            || (bist_command && state inside {QUIESCE, BIST_START})
            || u_intact.u_control.u_sequencer.bist_begin
            || (bist_command && state == BIST_RUN && !done_seen[3]));
    assert (!(bist_command && state inside {BIST_RUN, COMPLETE} && done_seen[3])
            || (!engine_stale && u_intact.u_control.u_registers.bist_fail_q[3] == engine_fail
                && u_intact.u_control.u_registers.bist_macro_q[3] == engine_result_macro));
    assert (!(bist_command && state inside {BIST_RUN, COMPLETE} && done_seen[3] && stuck_fanout_done)
            || (stuck_fanout_fail == engine_fail && stuck_fanout_macro == engine_macro));
  end

endmodule
