// ----------------------------------------------------------------------
// fakeram7_64x28.sv
// Behavioural model of the 64 x 28 SRAM macro
// ----------------------------------------------------------------------

// Upset of one stored word, requested by the testbench. A model may not
// name the bench's modules, so the request is passed through this package.
package fakeram7_64x28_upset_pkg;

  bit          armed   = 1'b0;
  logic [5:0]  address = '0;
  logic [27:0] word    = '0;
  logic [27:0] flip    = '0;
  int unsigned hits    = 0;

endpackage

// Every enabled edge reads the addressed word, and a write stores the new
// word after that read. The output holds while the macro is not enabled.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Icarus takes package variables only through an import
  import fakeram7_64x28_upset_pkg::*;

  logic [27:0] memory [64];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end

    // The upset hits every instance that holds exactly the requested word,
    // so the bench counts the hits to prove that it hit only one. A word
    // written in the same edge is left alone.
    if (armed
        && memory[address] == word
        && !(ce_in && we_in && addr_in == address)) begin
      memory[address] <= word ^ flip;
      hits = hits + 1;
    end
  end

endmodule
