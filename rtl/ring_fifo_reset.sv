// Reset handshake for both ring FIFOs. A reset of either domain, however
// short, raises a request that the other domain acknowledges in four phases
// through a synchronizer, and a reset that comes before the previous
// acknowledge has fallen waits as pending. Each side also sends a hold bit,
// high from its reset until its request falls, and the other side stays
// inactive and keeps its pointers cleared while it sees that hold, the request
// or the acknowledge. An active side therefore never sees the other side's
// pointer step back.
module ring_fifo_reset (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic core_clk,
  input logic core_rst_n,
  output logic ring_fifo_active,
  output logic ring_fifo_rst_n,
  output logic core_fifo_active,
  output logic core_fifo_rst_n
);

  logic ring_hold_q;
  logic ring_request_q;
  logic ring_ack_q;
  logic ring_request_next;
  logic core_hold_seen;
  logic core_request_seen;
  logic core_ack_seen;

  logic core_hold_q;
  logic core_request_q;
  logic core_ack_q;
  logic core_request_next;
  logic ring_hold_seen;
  logic ring_request_seen;
  logic ring_ack_seen;

  // ring side
  lpm_sync #(
    .WIDTH(3)
  ) u_ring_sync (
    .clk(ring_clk),
    .d({core_hold_q, core_request_q, core_ack_q}),
    .q({core_hold_seen, core_request_seen, core_ack_seen})
  );

  // A new request waits until the acknowledge of the previous one has fallen,
  // so that a stale acknowledge never answers it. The request stays high for
  // as long as the local reset does. With the request low, the hold bit
  // marks a request still pending.
  always_comb begin
    if (ring_request_q) begin
      ring_request_next = !core_ack_seen || !ring_rst_n;
    end else begin
      ring_request_next = (ring_hold_q || !ring_rst_n) && !core_ack_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_request_q <= ring_request_next;
    ring_hold_q <= ring_request_next || !ring_rst_n || (ring_hold_q && !ring_request_q);
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ack_q <= 1'b0;
    end else begin
      ring_ack_q <= core_request_seen;
    end
  end

  assign ring_fifo_rst_n = !core_hold_seen && !core_request_seen && !core_ack_seen;
  assign ring_fifo_active = ring_rst_n && !ring_hold_q && !ring_ack_q && ring_fifo_rst_n;

  // core side
  lpm_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk(core_clk),
    .d({ring_hold_q, ring_request_q, ring_ack_q}),
    .q({ring_hold_seen, ring_request_seen, ring_ack_seen})
  );

  always_comb begin
    if (core_request_q) begin
      core_request_next = !ring_ack_seen || !core_rst_n;
    end else begin
      core_request_next = (core_hold_q || !core_rst_n) && !ring_ack_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    core_request_q <= core_request_next;
    core_hold_q <= core_request_next || !core_rst_n || (core_hold_q && !core_request_q);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack_q <= 1'b0;
    end else begin
      core_ack_q <= ring_request_seen;
    end
  end

  assign core_fifo_rst_n = !ring_hold_seen && !ring_request_seen && !ring_ack_seen;
  assign core_fifo_active = core_rst_n && !core_hold_q && !core_ack_q && core_fifo_rst_n;

endmodule
