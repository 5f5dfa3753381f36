`timescale 1ns/1ps
// Four-state check of the control outputs after reset
module x_check_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg [3:0] req_valid = 4'b0000;
  reg [31:0] req_addr = 32'h0A01_8009;
  reg [11:0] req_tag = 12'h001;
  reg ring_in_valid = 1'b0;
  reg [15:0] ring_in_data = 16'h0000;
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [11:0] rsp_hop [0:3];
  wire [11:0] rsp_tag [0:3];
  wire [3:0] rsp_miss;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [26:0] scan_out;

  always #0.4165 core_clk = ~core_clk;

  initial begin
    #1.317;
    forever #2.0 ring_clk = ~ring_clk;
  end

  celaeno_lpm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .p0_req_valid(req_valid[0]),
    .p0_req_ready(req_ready[0]),
    .p0_req_addr(req_addr),
    .p0_req_tag(req_tag),
    .p0_rsp_valid(rsp_valid[0]),
    .p0_rsp_hop(rsp_hop[0]),
    .p0_rsp_tag(rsp_tag[0]),
    .p0_rsp_miss(rsp_miss[0]),
    .p1_req_valid(req_valid[1]),
    .p1_req_ready(req_ready[1]),
    .p1_req_addr(req_addr),
    .p1_req_tag(req_tag),
    .p1_rsp_valid(rsp_valid[1]),
    .p1_rsp_hop(rsp_hop[1]),
    .p1_rsp_tag(rsp_tag[1]),
    .p1_rsp_miss(rsp_miss[1]),
    .p2_req_valid(req_valid[2]),
    .p2_req_ready(req_ready[2]),
    .p2_req_addr(req_addr),
    .p2_req_tag(req_tag),
    .p2_rsp_valid(rsp_valid[2]),
    .p2_rsp_hop(rsp_hop[2]),
    .p2_rsp_tag(rsp_tag[2]),
    .p2_rsp_miss(rsp_miss[2]),
    .p3_req_valid(req_valid[3]),
    .p3_req_ready(req_ready[3]),
    .p3_req_addr(req_addr),
    .p3_req_tag(req_tag),
    .p3_rsp_valid(rsp_valid[3]),
    .p3_rsp_hop(rsp_hop[3]),
    .p3_rsp_tag(rsp_tag[3]),
    .p3_rsp_miss(rsp_miss[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(27'd0),
    .scan_out(scan_out)
  );

  // The outputs are judged from the first release on, through the second
  // release and a READ of ID, with the two FIFO enables of the reset handshake.
  reg checking = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  // Reset times in ns, by default both low from 0 and the ring released first
  real core_low_ns = 0.0;
  real core_high_ns = 48.8;
  real ring_low_ns = 0.0;
  real ring_high_ns = 12.0;
  integer found;

  initial begin
    found = $value$plusargs("core_low_ns=%f", core_low_ns);
    found = $value$plusargs("core_high_ns=%f", core_high_ns);
    found = $value$plusargs("ring_low_ns=%f", ring_low_ns);
    found = $value$plusargs("ring_high_ns=%f", ring_high_ns);
    fork
      begin
        #(core_low_ns) core_rst_n = 1'b0;
        #(core_high_ns - core_low_ns) core_rst_n = 1'b1;
      end
      begin
        #(ring_low_ns) ring_rst_n = 1'b0;
        #(ring_high_ns - ring_low_ns) ring_rst_n = 1'b1;
      end
      begin
        #(core_high_ns < ring_high_ns ? core_high_ns : ring_high_ns) checking = 1'b1;
      end
      begin
        #(core_high_ns < ring_high_ns ? ring_high_ns : core_high_ns) run_traffic;
      end
    join
  end

  always @(posedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{req_ready, rsp_valid, scan_out, dut.u_ring.core_fifo_active} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown core output at %0.3f ns: ready %b rsp_valid %b scan_out %b core_fifo_active %b", $realtime,
                   req_ready, rsp_valid, scan_out, dut.u_ring.core_fifo_active);
        end
      end
    end
  end

  // the READ of ID comes back in a POLL pair
  reg answer_next = 1'b0;
  reg answered = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (answer_next && ring_out_data === 16'h4C50) begin
        answered = 1'b1;
      end
      answer_next = ring_out_data === 16'h8000;
    end
    if (checking && ^{ring_out_valid, dut.u_ring.ring_fifo_active} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown ring output at %0.3f ns: ring_out_valid %b ring_fifo_active %b", $realtime,
                 ring_out_valid, dut.u_ring.ring_fifo_active);
      end
    end
  end

  task send_word(input [15:0] word);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = word;
    end
  endtask

  task send_idle(input integer count);
    begin
      repeat (count) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
    end
  endtask

  // READ of ID, then POLLs until it is answered
  integer polls;

  task run_traffic;
    begin
      req_valid = 4'b1111;
      send_idle(8);
      send_word(16'h7000);
      send_word(16'h0000);
      send_idle(1);
      for (polls = 0; polls < 20; polls = polls + 1) begin
        send_word(16'h8001);
        send_word(16'h0000);
        send_word(16'h0000);
        send_idle(2);
      end
      send_idle(8);
      req_valid = 4'b0000;
      repeat (100) @(posedge core_clk);

      if (unknown == 0 && samples > 300 && answered) begin
        $display("X-CHECK PASS: control outputs known in %0d core cycles after reset", samples);
      end else if (unknown == 0) begin
        $display("X-CHECK FAIL: the READ of ID was not answered");
      end else begin
        $display("X-CHECK FAIL: %0d unknown samples in %0d core cycles", unknown, samples);
      end
      $finish;
    end
  endtask

endmodule
