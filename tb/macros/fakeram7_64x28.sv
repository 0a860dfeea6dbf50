// ----------------------------------------------------------------------
// fakeram7_64x28.sv
// Behavioural model of the 64 x 28 SRAM macro
// ----------------------------------------------------------------------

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

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
