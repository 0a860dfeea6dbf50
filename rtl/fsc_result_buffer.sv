// ----------------------------------------------------------------------
// fsc_result_buffer.sv
// Result buffer of one slice, ordered per pipe
// ----------------------------------------------------------------------

module fsc_result_buffer
  import fsc_pkg::*;
#(
  parameter int RESULT_BITS = HANDLE_BITS + 2 + QUEUE_BITS
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Result pushed by the slice
  input  logic                        in_valid,
  input  logic                        in_pipe,
  input  logic [RESULT_BITS-1:0]      in_result,

  // Oldest queued result of each pipe
  output logic [1:0]                  waiting,
  output logic [1:0][RESULT_BITS-1:0] head_result,
  input  logic [1:0]                  take,
  input  logic                        bypass,

  // Credit pulse back to the slice
  output logic                        credit
);

  logic [RESULT_BUFFER-1:0]      valid_q;
  logic [RESULT_BUFFER-1:0]      owed_q;
  logic                          credit_q;
  logic                          found;
  logic [RESULT_BUFFER-1:0]      free_entry;
  logic [RESULT_BUFFER-1:0]      write;
  logic [RESULT_BUFFER-1:0]      entry_pipe;
  logic [RESULT_BITS-1:0]        entry_result [RESULT_BUFFER];
  logic [1:0][RESULT_BUFFER-1:0] queued;
  logic [1:0][RESULT_BUFFER-1:0] head;
  logic [RESULT_BUFFER-1:0]      removed;
  logic                          freed_any;
  logic                          freed_two;

  // Lowest free entry
  always_comb begin
    found = 1'b0;
    for (int i = 0; i < RESULT_BUFFER; i++) begin
      free_entry[i] = !valid_q[i] && !found;
      found         = found || !valid_q[i];
    end
  end

  // Every result is written, and a result taken at once is never marked
  // valid. This keeps the arbiters out of the clock gate enables.
  assign write = {RESULT_BUFFER{in_valid}} & free_entry;

  for (genvar i = 0; i < RESULT_BUFFER; i++) begin : g_entry
    logic                   entry_clk;
    logic                   pipe_q;
    logic [RESULT_BITS-1:0] result_q;

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pipe_q   <= in_pipe;
      result_q <= in_result;
    end

    assign entry_pipe[i]   = pipe_q;
    assign entry_result[i] = result_q;
  end

  // Oldest queued result per pipe
  assign queued[0] = valid_q & ~entry_pipe;
  assign queued[1] = valid_q & entry_pipe;

  fsc_age_matrix #(
    .ENTRIES (RESULT_BUFFER),
    .PORTS   (2)
  ) u_age (
    .clk     (clk),
    .reset   (reset),
    .insert  (write),
    .request (queued),
    .oldest  (head)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic [RESULT_BUFFER-1:0] pipe_head;
    logic [RESULT_BITS-1:0]   pipe_result;

    assign pipe_head = head[p];

    always_comb begin
      pipe_result = '0;
      for (int i = 0; i < RESULT_BUFFER; i++) begin
        pipe_result = pipe_result | ({RESULT_BITS{pipe_head[i]}} & entry_result[i]);
      end
    end

    assign waiting[p]     = |queued[p];
    assign head_result[p] = pipe_result;
  end

  // Entries leaving
  assign removed = ({RESULT_BUFFER{take[0]}} & head[0]) | ({RESULT_BUFFER{take[1]}} & head[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~removed) | (bypass ? '0 : write);
    end
  end

  // Credits owed to the slice, one pulse a cycle. The count is kept as a
  // thermometer code, bit k set while more than k are owed, because it
  // changes by one at most and the bypass decides late.
  assign freed_any = take[0] || take[1] || bypass;
  assign freed_two = (take[0] && take[1]) || ((take[0] || take[1]) && bypass);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= freed_any || owed_q[0];
      if (freed_two) begin
        owed_q <= {owed_q[RESULT_BUFFER-2:0], 1'b1};
      end else if (!freed_any) begin
        owed_q <= owed_q >> 1;
      end
    end
  end

  assign credit = credit_q;

endmodule
