// ----------------------------------------------------------------------
// fsc_distribute.sv
// Fill and update distributor onto the fill bus
// ----------------------------------------------------------------------

module fsc_distribute
  import fsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  sweep_done,
  input  logic                  parity_invert,

  // Host fill and update stream
  input  logic                  host_fill_valid,
  output logic                  host_fill_ready,
  input  logic [BEAT_BITS-1:0]  host_fill_data,
  input  logic                  host_fill_last,

  // RSS entry writes from the registers
  input  logic                  rss_valid,
  input  logic [2:0]            rss_slice,
  input  logic [3:0]            rss_index,
  input  logic [QUEUE_BITS-1:0] rss_queue,
  output logic                  rss_done,

  // Message credits from the slices
  input  logic [SLICES-1:0]     fill_credit,

  // Fill bus to the east slices
  output logic                  fill_valid,
  output logic [2:0]            fill_slice,
  output logic                  fill_last,
  output logic [BEAT_BITS-1:0]  fill_data,

  // Message counts
  output logic                  message_done,
  output logic                  frame_error
);

  localparam int         HEADER_PARITY_BIT = 56;
  localparam logic [2:0] SIXTH_BEAT        = 3'd5;
  localparam logic [2:0] PAST_SIXTH_BEAT   = 3'd6;

  logic                 ready_q;
  logic                 head_valid_q;
  logic                 head_last_q;
  logic [BEAT_BITS-1:0] head_data_q;
  logic                 skid_valid_q;
  logic                 skid_last_q;
  logic [BEAT_BITS-1:0] skid_data_q;
  logic                 accept;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_next;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;

  logic                 inside_q;
  logic                 forward_q;
  logic [2:0]           beat_q;
  logic [2:0]           slice_q;
  logic [SLICES-1:0]    credit_q;
  logic                 message_done_q;
  logic                 frame_error_q;

  logic                 header;
  logic                 type_ok;
  logic [2:0]           head_slice;
  logic                 bus_open;
  logic                 rss_go;
  logic                 header_wait;
  logic                 consume;
  logic                 forward_beat;
  logic                 well_framed;
  logic [SLICES-1:0]    take;

  logic                 bus_valid_q;
  logic [2:0]           bus_slice_q;
  logic                 bus_last_q;
  logic [BEAT_BITS-1:0] bus_data_q;
  logic                 bus_load;
  logic                 bus_clk;
  logic [BEAT_BITS-1:0] host_beat;
  logic [BEAT_BITS-1:0] rss_beat;

  // ====================================================================
  // Edge register and skid entry
  // ====================================================================

  // Ready is registered, so one beat can arrive after the head has stalled
  assign accept          = host_fill_valid && ready_q;
  assign head_load       = skid_valid_q ? consume : (accept && (!head_valid_q || consume));
  assign skid_load       = accept && head_valid_q && !consume;
  assign head_valid_next = skid_valid_q || accept || (head_valid_q && !consume);
  assign skid_valid_next = skid_load || (skid_valid_q && !consume);

  fsc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  fsc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : host_fill_data;
    head_last_q <= skid_valid_q ? skid_last_q : host_fill_last;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= host_fill_data;
    skid_last_q <= host_fill_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= sweep_done && !skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  assign host_fill_ready = ready_q;

  // ====================================================================
  // Framing and credits
  // ====================================================================

  // Head beat decode
  assign header     = !inside_q;
  assign head_slice = head_data_q[HEADER_BUCKET_LSB +: 3];
  assign type_ok    = head_data_q[HEADER_TYPE_LSB +: 8] == MESSAGE_FILL
                   || head_data_q[HEADER_TYPE_LSB +: 8] == MESSAGE_UPDATE;

  // An RSS write goes between host messages and before a waiting header
  assign bus_open     = inside_q && forward_q;
  assign rss_go       = rss_valid && !bus_open && credit_q[rss_slice];
  assign header_wait  = header && type_ok && (!credit_q[head_slice] || rss_go);
  assign consume      = head_valid_q && !header_wait;
  assign forward_beat = consume && (inside_q ? forward_q : type_ok);
  assign well_framed  = inside_q && forward_q && beat_q == SIXTH_BEAT;

  // Message credits
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take[s] = (rss_go && rss_slice == 3'(s))
             || (forward_beat && header && head_slice == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '1;
    end else begin
      credit_q <= (credit_q & ~take) | fill_credit;
    end
  end

  // Message state
  // The host's fill source is reset with the core, so the first beat after
  // a reset is a header.
  always_ff @(posedge clk) begin
    if (reset) begin
      inside_q       <= 1'b0;
      forward_q      <= 1'b0;
      beat_q         <= '0;
      message_done_q <= 1'b0;
      frame_error_q  <= 1'b0;
    end else begin
      message_done_q <= consume && head_last_q && well_framed;
      frame_error_q  <= consume && head_last_q && !well_framed;
      if (consume) begin
        inside_q <= !head_last_q;
        if (header) begin
          forward_q <= type_ok;
          beat_q    <= 3'd1;
        end else if (beat_q != PAST_SIXTH_BEAT) begin
          beat_q <= beat_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && header) begin
      slice_q <= head_slice;
    end
  end

  assign message_done = message_done_q;
  assign frame_error  = frame_error_q;
  assign rss_done     = rss_go;

  // ====================================================================
  // Fill bus register
  // ====================================================================

  always_comb begin
    host_beat                    = head_data_q;
    host_beat[HEADER_PARITY_BIT] = header ? parity_invert : head_data_q[HEADER_PARITY_BIT];
  end

  always_comb begin
    rss_beat                                     = '0;
    rss_beat[HEADER_TYPE_LSB +: 8]               = MESSAGE_RSS;
    rss_beat[HEADER_RSS_INDEX_LSB +: 4]          = rss_index;
    rss_beat[HEADER_RSS_QUEUE_LSB +: QUEUE_BITS] = rss_queue;
  end

  assign bus_load = rss_go || forward_beat;

  fsc_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_load),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data_q  <= rss_go ? rss_beat : host_beat;
    bus_slice_q <= rss_go ? rss_slice : (header ? head_slice : slice_q);
    bus_last_q  <= rss_go || head_last_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= bus_load;
    end
  end

  assign fill_valid = bus_valid_q;
  assign fill_slice = bus_slice_q;
  assign fill_last  = bus_last_q;
  assign fill_data  = bus_data_q;

endmodule
