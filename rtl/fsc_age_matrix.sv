// ----------------------------------------------------------------------
// fsc_age_matrix.sv
// Write order of the entries of a small buffer
// ----------------------------------------------------------------------

module fsc_age_matrix #(
  parameter int ENTRIES = 4,
  parameter int PORTS   = 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [ENTRIES-1:0]            insert,
  input  logic [PORTS-1:0][ENTRIES-1:0] request,
  output logic [PORTS-1:0][ENTRIES-1:0] oldest
);

  // earlier[i][j] is high when entry j was written before entry i
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;

  // One flop per pair
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign earlier[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic first_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          first_q <= 1'b0;
        end else if (insert[j]) begin
          first_q <= 1'b1;
        end else if (insert[i]) begin
          first_q <= 1'b0;
        end
      end

      assign earlier[j][i] = first_q;
      assign earlier[i][j] = !first_q;
    end
  end

  // Oldest requester per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign oldest[p][i] = request[p][i] && !(|(request[p] & earlier[i]));
    end
  end

endmodule
