// Bank grants over the four request pools.
// In cycle t, bank b takes the pipes in order from pipe (t + b) mod 4 and grants the first
// one whose pool asks for it. While an entry of pipe p waits for bank b, p comes first at
// bank b once in every four cycles. In that cycle or the one before, bank b grants p and p
// takes this entry or an older one, of which there are at most 15. The entry thus leaves
// within 16 x 4 cycles, plus four for each cycle in which a bucket write or BIST holds the bank.
module spine_arbiter
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][BANKS-1:0] request_held,   // for the next cycle, from entries already held
  input  logic [3:0][BANKS-1:0] request_new,    // the entry written at the end of this cycle
  input  logic [BANKS-1:0]      bank_busy,
  output logic [BANKS-1:0][3:0] grant
);

  logic [3:0] first_pipe;
  logic [BANKS-1:0][3:0] bank_first;
  logic [BANKS-1:0][3:0] lead_next;
  logic [BANKS-1:0][3:0] blocked_next;
  logic [BANKS-1:0][3:0] lead_q;
  logic [BANKS-1:0][3:0] blocked_q;

  // Pipe order
  // first_pipe is bank 0's first pipe in this cycle, while the grants are computed for the
  // next one. Each bank's order is the same register rotated, so no adder sits in the
  // grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= 4'b0001;
    end else begin
      first_pipe <= {first_pipe[2:0], first_pipe[3]};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_first
    for (genvar s = 0; s < 4; s++) begin : g_start
      assign bank_first[b][(s + b + 1) % 4] = first_pipe[s];
    end
  end

  // Grants
  // We arbitrate a cycle early and register the result. A request written in this cycle
  // comes late from the partition, so it is kept out of the compare with the held
  // requests: lead_q says that no held request is ahead of the pipe's own, and blocked_q
  // that a new request is.
  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    for (genvar p = 0; p < 4; p++) begin : g_pipe
      logic [3:0] ahead;
      logic [3:0] held;
      logic [3:0] fresh;

      // Pipe q is ahead of p when bank b starts after p and no later than q.
      for (genvar q = 0; q < 4; q++) begin : g_other
        logic [3:0] starts;

        for (genvar s = 0; s < 4; s++) begin : g_start
          assign starts[s] = (q + 4 - s) % 4 < (p + 4 - s) % 4 ? bank_first[b][s] : 1'b0;
        end

        assign ahead[q] = |starts;
        assign held[q] = request_held[q][b];
        assign fresh[q] = request_new[q][b];
      end

      assign lead_next[b][p] = (held[p] || fresh[p]) && !(|(ahead & held));
      assign blocked_next[b][p] = |(ahead & fresh);

      assign grant[b][p] = lead_q[b][p] && !blocked_q[b][p] && !bank_busy[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_q <= '0;
      blocked_q <= '0;
    end else begin
      lead_q <= lead_next;
      blocked_q <= blocked_next;
    end
  end

endmodule
