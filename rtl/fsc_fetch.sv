// ----------------------------------------------------------------------
// fsc_fetch.sv
// Fetch arbiter and host fetch register
// ----------------------------------------------------------------------

module fsc_fetch
  import fsc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Fetches from the slices
  input  logic [SLICES-1:0]                    fetch_valid,
  input  logic [SLICES-1:0][BUCKET_BITS-1:0]   fetch_bucket,
  input  logic [SLICES-1:0][1:0]               fetch_entry,
  output logic [SLICES-1:0]                    fetch_credit,

  input  logic [63:27]                         table_base,

  // Host fetch port
  output logic                                 host_fetch_valid,
  input  logic                                 host_fetch_ready,
  output logic [FETCH_BITS-1:0]                host_fetch_data,
  output logic                                 taken
);

  logic [SLICES-1:0]                  buffer_valid_q;
  logic [SLICES-1:0][BUCKET_BITS-1:0] buffer_bucket_q;
  logic [SLICES-1:0][1:0]             buffer_entry_q;
  logic [SLICES-1:0]                  grant;
  logic [SLICES-1:0]                  freed;
  logic                               load;
  logic [BUCKET_BITS-1:0]             chosen_bucket;
  logic [1:0]                         chosen_entry;
  logic [2:0]                         chosen_slice;
  logic                               out_valid_q;
  logic [BUCKET_BITS-1:0]             out_bucket_q;
  logic [1:0]                         out_entry_q;
  logic [2:0]                         out_slice_q;
  logic [63:27]                       out_base_q;
  logic [SLICES-1:0]                  credit_q;
  logic                               taken_q;
  logic                               out_clk;

  // One-entry buffers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (fetch_valid[s]) begin
        buffer_bucket_q[s] <= fetch_bucket[s];
        buffer_entry_q[s]  <= fetch_entry[s];
      end
    end
  end

  // Arbiter
  fsc_round_robin #(
    .REQUESTERS (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (buffer_valid_q),
    .advance (load),
    .grant   (grant)
  );

  always_comb begin
    chosen_bucket = '0;
    chosen_entry  = '0;
    chosen_slice  = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_bucket = chosen_bucket | ({BUCKET_BITS{grant[s]}} & buffer_bucket_q[s]);
      chosen_entry  = chosen_entry | ({2{grant[s]}} & buffer_entry_q[s]);
      chosen_slice  = chosen_slice | ({3{grant[s]}} & 3'(s));
    end
  end

  // host_fetch_ready goes straight to the load enable. A registered copy
  // would drop or repeat a fetch when ready changes.
  assign load  = !out_valid_q || host_fetch_ready;
  assign freed = {SLICES{load}} & grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid_q <= '0;
      out_valid_q    <= 1'b0;
      credit_q       <= '0;
      taken_q        <= 1'b0;
    end else begin
      buffer_valid_q <= (buffer_valid_q & ~freed) | fetch_valid;
      credit_q       <= freed;
      taken_q        <= out_valid_q && host_fetch_ready;
      if (load) begin
        out_valid_q <= |buffer_valid_q;
      end
    end
  end

  // Output register behind a clock gate, which keeps the ready fanout small
  fsc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_bucket_q <= chosen_bucket;
    out_entry_q  <= chosen_entry;
    out_slice_q  <= chosen_slice;
    out_base_q   <= table_base;
  end

  assign host_fetch_valid = out_valid_q;
  assign host_fetch_data  = {3'b000, out_slice_q, out_entry_q, out_base_q, out_bucket_q, 8'h00};
  assign fetch_credit     = credit_q;
  assign taken            = taken_q;

endmodule
