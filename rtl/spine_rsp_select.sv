// Result delay line and bank select of one pipe
module spine_rsp_select
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  granted,
  input  logic [2:0]            bank,         // a cycle after granted
  input  logic [4:0]            slot,         // a cycle after granted
  input  logic [BANKS-1:0][11:0] bank_hop,
  input  logic [BANKS-1:0]      bank_miss,
  output logic                  rsp_valid,
  output logic [4:0]            rsp_slot,
  output logic [11:0]           rsp_hop,
  output logic                  rsp_miss,
  output logic                  busy
);

  logic port_valid;
  logic read_valid;
  logic compare_valid;
  logic result_valid;
  logic [2:0] read_bank;
  logic [2:0] compare_bank;
  logic [BANKS-1:0] result_bank;
  logic [4:0] read_slot;
  logic [4:0] compare_slot;
  logic [4:0] result_slot;
  logic [11:0] selected_hop;
  logic selected_miss;

  // Valid bits for the port, read, compare and result cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      port_valid <= granted;
      read_valid <= port_valid;
      compare_valid <= read_valid;
      result_valid <= compare_valid;
    end
  end

  // Bank number and slot, the bank decoded for the select
  always_ff @(posedge clk) begin
    read_bank <= bank;
    compare_bank <= read_bank;
    result_bank <= BANKS'(1) << compare_bank;
    read_slot <= slot;
    compare_slot <= read_slot;
    result_slot <= compare_slot;
  end

  // Bank select
  always_comb begin
    selected_hop = '0;
    selected_miss = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      selected_hop = selected_hop | ({12{result_bank[b]}} & bank_hop[b]);
      selected_miss = selected_miss | (result_bank[b] & bank_miss[b]);
    end
  end

  // Output registers, zero between results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_slot <= '0;
      rsp_hop <= '0;
      rsp_miss <= 1'b0;
    end else begin
      rsp_valid <= result_valid;
      rsp_slot <= result_valid ? result_slot : '0;
      rsp_hop <= result_valid ? selected_hop : '0;
      rsp_miss <= result_valid && selected_miss;
    end
  end

  assign busy = port_valid | read_valid | compare_valid | result_valid | rsp_valid;

endmodule
