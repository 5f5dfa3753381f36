// Copy of the BIST-active register beside one bank. Synthesis keeps every copy, since
// all of them load the same value (flow/celaeno_lpm.mk, SYNTH_KEEP).
module spine_bist_copy (
  input logic clk,
  input logic rst_n,
  input logic active_next,
  output logic active
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

endmodule
