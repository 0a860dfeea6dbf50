// ----------------------------------------------------------------------
// fsc_slice_message.sv
// Fill input register, message framing and buffer
// ----------------------------------------------------------------------

module fsc_slice_message
  import fsc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,
  input  logic [2:0]                                  slice_id,

  // Fill bus
  input  logic                                        fill_valid,
  input  logic [2:0]                                  fill_slice,
  input  logic                                        fill_last,
  input  logic [BEAT_BITS-1:0]                        fill_data,

  // Fill input register, also the repeat to the west
  output logic                                        fill_out_valid,
  output logic [2:0]                                  fill_out_slice,
  output logic                                        fill_out_last,
  output logic [BEAT_BITS-1:0]                        fill_out_data,

  // Message credit
  input  logic                                        writer_done,
  output logic                                        fill_credit,

  // Staged FILL or UPDATE
  output logic                                        message_start,
  output logic                                        message_update,
  output logic [7:0]                                  message_tag,
  output logic [BUCKET_BITS-1:HASH_SET_LSB]           message_bucket,
  output logic [VERSION_BITS-1:0]                     message_version,
  output logic [WAYS-1:0]                             message_present,
  output logic [WAYS-1:0][SIGNATURE_BITS-1:0]         message_signature,
  output logic                                        message_invert,
  output logic [WAYS-1:0][KEY_BITS+QUEUE_BITS-1:0]    message_rule,

  // RSS entry write
  output logic                                        rss_write,
  output logic [$clog2(RSS_ENTRIES)-1:0]              rss_index,
  output logic [QUEUE_BITS-1:0]                       rss_queue
);

  localparam int BODY_BEATS        = MESSAGE_BEATS - 1;
  localparam int COUNT_BITS        = $clog2(MESSAGE_BEATS);
  localparam int RULE_BITS         = KEY_BITS + QUEUE_BITS;
  localparam int HEADER_INVERT_BIT = 56;

  logic                                  beat;
  logic [COUNT_BITS-1:0]                 beat_count;
  logic                                  discard;
  logic                                  header_beat;
  logic                                  body_beat;
  logic                                  sixth_beat;
  logic                                  rss_header;
  logic                                  dropped;
  logic                                  header_clk;

  // Bits 316 to 319 of each rule record are reserved, so their flops have
  // no load and are removed in synthesis.
  // verilator lint_off UNUSEDSIGNAL
  logic [BODY_BEATS*BEAT_BITS-1:0]       body;
  // verilator lint_on UNUSEDSIGNAL

  // Fill input register
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_out_valid <= 1'b0;
    end else begin
      fill_out_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_out_slice <= fill_slice;
    fill_out_last  <= fill_last;
    fill_out_data  <= fill_data;
  end

  // Framing
  // A FILL or UPDATE must end on its sixth beat and an RSS message on its
  // first. Any other length is dropped, and the beats after the sixth are
  // discarded up to the last one.
  assign beat        = fill_out_valid && (fill_out_slice == slice_id);
  assign header_beat = beat && !discard && (beat_count == '0);
  assign body_beat   = beat && !discard && (beat_count != '0);
  assign sixth_beat  = (beat_count == COUNT_BITS'(BODY_BEATS));
  assign rss_header  = (fill_out_data[HEADER_TYPE_LSB +: 8] == MESSAGE_RSS);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      discard    <= 1'b0;
    end else if (beat) begin
      if (discard) begin
        discard <= !fill_out_last;
      end else if (beat_count == '0) begin
        if (!fill_out_last && rss_header) begin
          discard <= 1'b1;
        end else if (!fill_out_last) begin
          beat_count <= COUNT_BITS'(1);
        end
      end else if (fill_out_last) begin
        beat_count <= '0;
      end else if (sixth_beat) begin
        beat_count <= '0;
        discard    <= 1'b1;
      end else begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  assign message_start = body_beat && fill_out_last && sixth_beat;
  assign rss_write     = header_beat && fill_out_last && rss_header;
  assign dropped       = (header_beat && fill_out_last && !rss_header)
                       || (body_beat && fill_out_last && !sixth_beat)
                       || (beat && discard && fill_out_last);

  // Message credit
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= rss_write || dropped || writer_done;
    end
  end

  // Header buffer
  fsc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_beat),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    message_update  <= (fill_out_data[HEADER_TYPE_LSB +: 8] == MESSAGE_UPDATE);
    message_tag     <= fill_out_data[HEADER_TAG_LSB +: 8];
    message_bucket  <= fill_out_data[HEADER_BUCKET_LSB + HASH_SET_LSB +: BUCKET_BITS - HASH_SET_LSB];
    message_version <= fill_out_data[HEADER_VERSION_LSB +: VERSION_BITS];
    message_present <= fill_out_data[HEADER_PRESENT_LSB +: WAYS];
    message_invert  <= fill_out_data[HEADER_INVERT_BIT];
    for (int w = 0; w < WAYS; w++) begin
      message_signature[w] <= fill_out_data[HEADER_SIGNATURE_LSB + w * HEADER_SIGNATURE_STEP +: SIGNATURE_BITS];
    end
  end

  // Body buffer
  for (genvar b = 0; b < BODY_BEATS; b++) begin : g_body
    logic                    beat_clk;
    logic [BEAT_BITS-1:0]    data;

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (body_beat && (beat_count == COUNT_BITS'(b + 1))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= fill_out_data;
    end

    assign body[b * BEAT_BITS +: BEAT_BITS] = data;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_rule
    assign message_rule[w] = body[w * RULE_RECORD_BITS +: RULE_BITS];
  end

  // RSS entry write
  assign rss_index = fill_out_data[HEADER_RSS_INDEX_LSB +: $clog2(RSS_ENTRIES)];
  assign rss_queue = fill_out_data[HEADER_RSS_QUEUE_LSB +: QUEUE_BITS];

endmodule
