// ----------------------------------------------------------------------
// fsc_dispatch.sv
// Lookup dispatcher with per-slice queue credits
// ----------------------------------------------------------------------

module fsc_dispatch
  import fsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     sweep_done,

  // Lookup pipe 0
  input  logic                     lk0_req_valid,
  output logic                     lk0_req_ready,
  input  logic [KEY_BITS-1:0]      lk0_req_key,
  input  logic [HASH_BITS-1:0]     lk0_req_hash,
  input  logic [HANDLE_BITS-1:0]   lk0_req_handle,
  input  logic                     lk0_req_prefetch,

  // Lookup pipe 1
  input  logic                     lk1_req_valid,
  output logic                     lk1_req_ready,
  input  logic [KEY_BITS-1:0]      lk1_req_key,
  input  logic [HASH_BITS-1:0]     lk1_req_hash,
  input  logic [HANDLE_BITS-1:0]   lk1_req_handle,
  input  logic                     lk1_req_prefetch,

  output logic [1:0]               accepted,

  // Queue credits from the slices
  input  logic [SLICES-1:0]        req_credit,

  // Request bus to the west slices
  output logic                     req0_valid,
  output logic [KEY_BITS-1:0]      req0_key,
  output logic [HASH_BITS-1:0]     req0_hash,
  output logic [HANDLE_BITS-1:0]   req0_handle,
  output logic                     req0_prefetch,
  output logic                     req1_valid,
  output logic [KEY_BITS-1:0]      req1_key,
  output logic [HASH_BITS-1:0]     req1_hash,
  output logic [HANDLE_BITS-1:0]   req1_handle,
  output logic                     req1_prefetch
);

  // Window entries behind each port register
  localparam int ENTRIES     = WINDOW_ENTRIES - 1;

  // Pipe 1 queries: pipe 0 sends nothing, one of its entries, or its port
  // register
  localparam int CHOICES     = ENTRIES + 2;
  localparam int PORT_CHOICE = ENTRIES + 1;

  logic [ENTRIES-1:0]                  valid0;
  logic [ENTRIES-1:0]                  valid1;
  logic [ENTRIES-1:0][2:0]             slice0;
  logic [ENTRIES-1:0][2:0]             slice1;
  logic [ENTRIES-1:0]                  next0;
  logic [ENTRIES-1:0]                  next1;
  logic [ENTRIES-1:0]                  write0;
  logic [ENTRIES-1:0]                  write1;
  logic                                port0_valid;
  logic                                port1_valid;
  logic [2:0]                          port0_slice;
  logic [2:0]                          port1_slice;
  logic                                port0_pick;
  logic                                port1_pick;
  logic [0:0][ENTRIES-1:0]             request0_q;
  logic [0:0][ENTRIES-1:0]             oldest0;
  logic [ENTRIES-1:0]                  base1_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]     same_q;
  logic [ENTRIES-1:0]                  spare1_q;
  logic [ENTRIES-1:0]                  same_port;
  logic [CHOICES-1:0][ENTRIES-1:0]     request1;
  logic [CHOICES-1:0][ENTRIES-1:0]     oldest1;
  logic [CHOICES-1:0]                  port1_allowed;
  logic [CHOICES-1:0]                  chosen;
  logic [CHOICES-1:0]                  any1;
  logic                                port0_allowed;
  logic                                port1_credit;
  logic                                port1_spare;
  logic [ENTRIES-1:0]                  pick0;
  logic [ENTRIES-1:0]                  pick1;
  logic [SLICES-1:0]                   send0;
  logic [SLICES-1:0]                   send1;
  logic [SLICES-1:0]                   held1;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0]  level_q;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0]  level_next;
  logic [SLICES-1:0]                   yield_q;
  logic [SLICES-1:0]                   yield_next;
  logic [SLICES-1:0]                   one_q;
  logic [SLICES-1:0]                   two_q;
  logic [SLICES-1:0]                   open0_q;
  logic [SLICES-1:0]                   one_next;
  logic [SLICES-1:0]                   two_next;
  logic [SLICES-1:0]                   open0_next;
  logic [ENTRIES-1:0]                  stay0;
  logic [ENTRIES-1:0]                  stay1;
  logic [ENTRIES-1:0]                  request0_next;
  logic [ENTRIES-1:0]                  base1_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]     same_next;
  logic [ENTRIES-1:0]                  spare1_next;

  // ====================================================================
  // Windows
  // ====================================================================

  fsc_dispatch_window #(
    .QUERIES (1)
  ) u_window_0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sweep_done   (sweep_done),
    .req_valid    (lk0_req_valid),
    .req_ready    (lk0_req_ready),
    .req_key      (lk0_req_key),
    .req_hash     (lk0_req_hash),
    .req_handle   (lk0_req_handle),
    .req_prefetch (lk0_req_prefetch),
    .accepted     (accepted[0]),
    .port_valid   (port0_valid),
    .port_slice   (port0_slice),
    .port_pick    (port0_pick),
    .entry_valid  (valid0),
    .entry_slice  (slice0),
    .next_entry   (next0),
    .write        (write0),
    .request      (request0_q),
    .oldest       (oldest0),
    .pick         (pick0),
    .out_key      (req0_key),
    .out_hash     (req0_hash),
    .out_handle   (req0_handle),
    .out_prefetch (req0_prefetch)
  );

  fsc_dispatch_window #(
    .QUERIES (CHOICES)
  ) u_window_1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sweep_done   (sweep_done),
    .req_valid    (lk1_req_valid),
    .req_ready    (lk1_req_ready),
    .req_key      (lk1_req_key),
    .req_hash     (lk1_req_hash),
    .req_handle   (lk1_req_handle),
    .req_prefetch (lk1_req_prefetch),
    .accepted     (accepted[1]),
    .port_valid   (port1_valid),
    .port_slice   (port1_slice),
    .port_pick    (port1_pick),
    .entry_valid  (valid1),
    .entry_slice  (slice1),
    .next_entry   (next1),
    .write        (write1),
    .request      (request1),
    .oldest       (oldest1),
    .pick         (pick1),
    .out_key      (req1_key),
    .out_hash     (req1_hash),
    .out_handle   (req1_handle),
    .out_prefetch (req1_prefetch)
  );

  // ====================================================================
  // Credits of this cycle
  // ====================================================================

  // Credit tests straight from the flops, for the port registers
  for (genvar s = 0; s < SLICES; s++) begin : g_open_now
    assign one_q[s]   = level_q[s][0];
    assign two_q[s]   = level_q[s][1];
    assign open0_q[s] = one_q[s] && (!yield_q[s] || two_q[s]);
  end

  // ====================================================================
  // Picks
  // ====================================================================

  // Each pipe sends its oldest entry whose slice has a credit, or else the
  // lookup in its port register, which is younger than every entry. The
  // entries' checks come from the request flops. The port register was
  // loaded at the last edge, so its checks are made here from its hash.
  assign pick0         = oldest0[0];
  assign port0_allowed = port0_valid && open0_q[port0_slice];
  assign port0_pick    = port0_allowed && !(|request0_q[0]);

  // Pipe 1 needs a second credit for the slice that pipe 0 sends to, so its
  // oldest entry is found for every pick of pipe 0 at once and pipe 0
  // selects the answer
  assign request1[0] = base1_q;

  // An entry of pipe 1 clashes with pipe 0's entry j when both name one
  // slice and that slice has fewer than two credits
  for (genvar j = 0; j < ENTRIES; j++) begin : g_choice
    assign request1[j+1] = base1_q & ~(same_q[j] & ~spare1_q);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_same_port
    assign same_port[i] = slice1[i] == port0_slice;
  end

  assign request1[PORT_CHOICE] = base1_q & ~(same_port & ~spare1_q);

  // Pipe 1's port register against each pick of pipe 0
  assign port1_credit = port1_valid && one_q[port1_slice];
  assign port1_spare  = two_q[port1_slice];

  assign port1_allowed[0] = port1_credit;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_port_choice
    assign port1_allowed[j+1] = port1_credit && !(port1_slice == slice0[j] && !port1_spare);
  end

  assign port1_allowed[PORT_CHOICE] = port1_credit && !(port1_slice == port0_slice && !port1_spare);

  // Pipe 0's pick as a choice
  assign chosen = {port0_pick, pick0, !(|request0_q[0]) && !port0_allowed};

  always_comb begin
    pick1      = '0;
    port1_pick = 1'b0;
    for (int c = 0; c < CHOICES; c++) begin
      pick1      = pick1 | ({ENTRIES{chosen[c]}} & oldest1[c]);
      port1_pick = port1_pick || (chosen[c] && port1_allowed[c] && !(|request1[c]));
    end
  end

  // Bus valids from the request flops, ahead of the pick fanout
  for (genvar c = 0; c < CHOICES; c++) begin : g_any
    assign any1[c] = |request1[c] || port1_allowed[c];
  end

  assign req0_valid = |request0_q[0] || port0_allowed;
  assign req1_valid = |(chosen & any1);

  // ====================================================================
  // Credits
  // ====================================================================

  // Requests sent per slice, and the slices that pipe 1 waits for
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      send0[s] = port0_pick && port0_slice == 3'(s);
      send1[s] = port1_pick && port1_slice == 3'(s);
      held1[s] = port1_valid && port1_slice == 3'(s);
      for (int i = 0; i < ENTRIES; i++) begin
        send0[s] = send0[s] || (pick0[i] && slice0[i] == 3'(s));
        send1[s] = send1[s] || (pick1[i] && slice1[i] == 3'(s));
        held1[s] = held1[s] || (valid1[i] && slice1[i] == 3'(s));
      end
    end
  end

  // Credits of a slice are kept as a thermometer code, bit k set while more
  // than k are held, so that the one-credit and two-credit tests are flops
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic gain;
    logic lose_one;
    logic lose_two;

    assign gain     = req_credit[s] && !send0[s] && !send1[s];
    assign lose_two = !req_credit[s] && send0[s] && send1[s];
    assign lose_one = (req_credit[s] && send0[s] && send1[s])
                   || (!req_credit[s] && (send0[s] != send1[s]));

    always_comb begin
      if (gain) begin
        level_next[s] = {level_q[s][QUEUE_DEPTH-2:0], 1'b1};
      end else if (lose_two) begin
        level_next[s] = level_q[s] >> 2;
      end else if (lose_one) begin
        level_next[s] = level_q[s] >> 1;
      end else begin
        level_next[s] = level_q[s];
      end
    end

    assign one_next[s] = level_next[s][0];
    assign two_next[s] = level_next[s][1];
  end

  // A slice yields to pipe 1 once pipe 0 has taken one of its credits while
  // pipe 1 waited for it, and until pipe 1 sends to it. While it yields,
  // pipe 0 needs two of its credits, so the credits of a slice that both
  // pipes wait for go to the pipes in turn. Without this, a slice whose
  // credits came back one at a time served only pipe 0, and pipe 1 stopped
  // once its window held only lookups for it.
  assign yield_next = ~send1 & (yield_q | (send0 & held1));

  for (genvar s = 0; s < SLICES; s++) begin : g_open
    assign open0_next[s] = one_next[s] && (!yield_next[s] || two_next[s]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_q <= '1;
      yield_q <= '0;
    end else begin
      level_q <= level_next;
      yield_q <= yield_next;
    end
  end

  // ====================================================================
  // Requests of the next cycle
  // ====================================================================

  // The picks start from these flops. The free entry of each window is
  // worked out for the port register's lookup, which it takes unless the
  // lookup is sent now.
  assign stay0 = (valid0 & ~pick0) | write0;
  assign stay1 = (valid1 & ~pick1) | write1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_next
    assign request0_next[i] = stay0[i] && (next0[i] ? open0_next[port0_slice] : open0_next[slice0[i]]);
    assign base1_next[i]    = stay1[i] && (next1[i] ? one_next[port1_slice] : one_next[slice1[i]]);
    assign spare1_next[i]   = next1[i] ? two_next[port1_slice] : two_next[slice1[i]];

    for (genvar j = 0; j < ENTRIES; j++) begin : g_same
      always_comb begin
        case ({next1[i], next0[j]})
          2'b11:   same_next[j][i] = port1_slice == port0_slice;
          2'b10:   same_next[j][i] = port1_slice == slice0[j];
          2'b01:   same_next[j][i] = slice1[i] == port0_slice;
          default: same_next[j][i] = slice1[i] == slice0[j];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request0_q <= '0;
      base1_q    <= '0;
    end else begin
      request0_q[0] <= request0_next;
      base1_q       <= base1_next;
    end
  end

  always_ff @(posedge clk) begin
    same_q   <= same_next;
    spare1_q <= spare1_next;
  end

endmodule
