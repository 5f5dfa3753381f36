// Behavioural model of the fakeram_256x64 macro for our own simulations

// Faults that a test plants, and access counts, by macro number (8 x pipe + macro)
package fakeram_256x64_faults;

  localparam int MACROS = 32;

  // fault kinds
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;

  // A stuck bit reads as value at address. A coupling fault sets the bit at
  // address when a write takes the same bit at aggressor from 1 to 0.
  int kind[MACROS];
  int address[MACROS];
  int aggressor[MACROS];
  int bit_index[MACROS];
  bit value[MACROS];

  int writes[MACROS];
  int reads[MACROS];

  function automatic int digit_after(string path, string label);
    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        return int'(path[i + label.len()]) - 48;
      end
    end
    return -1;
  endfunction

  // -1 for a macro outside the unit's partitions
  function automatic int macro_number(string path);
    int pipe;
    int macro;
    pipe = digit_after(path, "u_pipe");
    macro = digit_after(path, "g_macro[");
    if (pipe < 0 || pipe > 3 || macro < 0 || macro > 7) begin
      return -1;
    end
    return 8 * pipe + macro;
  endfunction

endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  import fakeram_256x64_faults::*;

  logic [63:0] memory [256];
  int number = -1;

  // Every macro starts without a fault.
  initial begin
    number = macro_number($sformatf("%m"));
    if (number >= 0) begin
      kind[number] = NONE;
      writes[number] = 0;
      reads[number] = 0;
    end
  end

  function automatic bit stuck_at(logic [7:0] row);
    return number >= 0 && kind[number] == STUCK && int'(row) == address[number];
  endfunction

  function automatic bit coupled(logic [7:0] row, logic [63:0] old_word, logic [63:0] new_word);
    return number >= 0 && kind[number] == COUPLING && int'(row) == aggressor[number] && old_word[bit_index[number]]
           && !new_word[bit_index[number]];
  endfunction

  // A write replaces the word. Read data is X after any edge that is not a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (coupled(addr_in, memory[addr_in], wd_in)) begin
        memory[address[number]][bit_index[number]] <= 1'b1;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck_at(addr_in)) begin
        rd_out[bit_index[number]] <= value[number];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // access counts
  always @(posedge clk) begin
    if (number >= 0 && ce_in) begin
      if (we_in) begin
        writes[number]++;
      end else begin
        reads[number]++;
      end
    end
  end

endmodule
