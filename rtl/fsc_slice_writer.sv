// ----------------------------------------------------------------------
// fsc_slice_writer.sv
// Fill and update writer of the slice
// ----------------------------------------------------------------------

module fsc_slice_writer
  import fsc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  // Staged message
  input  logic                                        message_start,
  input  logic                                        message_update,
  input  logic [BUCKET_BITS-1:HASH_SET_LSB]           message_bucket,
  input  logic [VERSION_BITS-1:0]                     message_version,
  input  logic [WAYS-1:0]                             message_present,
  input  logic [WAYS-1:0][SIGNATURE_BITS-1:0]         message_signature,
  input  logic                                        message_invert,
  input  logic [WAYS-1:0][KEY_BITS+QUEUE_BITS-1:0]    message_rule,
  output logic                                        done,

  // Lookups in S2 and S3
  input  logic                                        s2_busy,
  input  logic [$clog2(SETS)-1:0]                     s2_set,
  input  logic                                        s3_busy,
  input  logic [$clog2(SETS)-1:0]                     s3_set,

  // S1 slot and set state
  output logic                                        slot_request,
  output logic                                        slot_busy,
  input  logic                                        grant,
  output logic [$clog2(SETS)-1:0]                     set,
  output logic                                        block,
  output logic                                        unblock,
  output logic                                        tie_write,
  output logic                                        tie_value,

  // Tag macros, way 0 as read in the writer's slot
  input  logic                                        way0_valid,
  input  logic [BUCKET_TAG_BITS-1:0]                  way0_bucket_tag,
  input  logic [VERSION_BITS-1:0]                     way0_version,
  output logic                                        tag_write,
  output logic [WAYS-1:0][TAG_BITS-1:0]               tag_write_data,

  // Miss entries
  output logic                                        fill_check,
  output logic                                        update_check,
  input  logic                                        entry_ready,
  input  logic                                        entry_error,

  // Data macros
  output logic                                        data_write,
  output logic [$clog2(SETS*WAYS)-1:0]                data_address,
  output logic [ROW_BITS-1:0]                         data_write_data
);

  localparam int SET_BITS       = $clog2(SETS);
  localparam int WAY_BITS       = $clog2(WAYS);
  localparam int WORD_BITS      = ROW_BITS / 3;
  localparam int RESERVED_BITS  = ROW_PARITY_LSB - ROW_VERSION_LSB - VERSION_BITS;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    DECIDE,
    WRITE
  } state_t;

  state_t                           state;
  logic [WAY_BITS-1:0]              row;
  logic                             drained;
  logic                             holds_bucket;
  logic [VERSION_BITS-1:0]          version_distance;
  logic                             holds_newer;
  logic                             install;
  logic                             last_row;

  logic [KEY_BITS+QUEUE_BITS-1:0]   row_rule;
  logic [KEY_BITS-1:0]              row_key;
  logic [QUEUE_BITS-1:0]            row_queue;
  logic                             parity0;
  logic                             parity1;
  logic                             parity2;

  assign set = message_bucket[HASH_SET_LSB +: SET_BITS];

  // Drain
  // The blocked bit acts one cycle after the start, so a lookup that S1
  // issued in the start cycle is caught here in S2.
  assign drained = !(s2_busy && (s2_set == set)) && !(s3_busy && (s3_set == set));

  // Decision on the tags read in the writer's slot
  // Versions compare modulo 16, and the set's version is newer when it is
  // 1 to 7 ahead of the message's. A FILL can overtake UPDATEs still queued
  // in the host, so an UPDATE is dropped against a newer set as well. A
  // FILL for an entry that an ERROR allocated skips the compare, because
  // the tags that failed may hold a damaged version.
  assign holds_bucket     = way0_valid && (way0_bucket_tag == message_bucket[HASH_TAG_LSB +: BUCKET_TAG_BITS]);
  assign version_distance = way0_version - message_version;
  assign holds_newer      = holds_bucket && (version_distance != '0) && !version_distance[VERSION_BITS-1];
  assign install          = message_update ? (holds_bucket && !holds_newer)
                                           : (entry_ready && (entry_error || !holds_newer));

  assign fill_check   = (state == DECIDE) && !message_update;
  assign update_check = (state == DECIDE) && message_update;

  // Sequence
  // The row count wraps to 0 on the last write, ready for the next message.
  assign last_row = (row == WAY_BITS'(WAYS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      row   <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (message_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= READ;
          end
        end
        READ: begin
          if (grant) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (install) begin
            state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end
        WRITE: begin
          row <= row + 1'b1;
          if (last_row) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Slot and set state
  // The writer keeps S1 from its tag read to its tag write, so the data
  // macros are free for the four row writes.
  assign slot_request = (state == READ);
  assign slot_busy    = (state == DECIDE) || (state == WRITE);
  assign block        = (state == IDLE) && message_start;
  assign done         = ((state == DECIDE) && !install) || ((state == WRITE) && last_row);
  assign unblock      = done;
  assign tie_write    = (state == WRITE) && last_row;
  assign tag_write    = (state == WRITE) && last_row;

  // Tie flag
  always_comb begin
    tie_value = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        tie_value = tie_value
                  || ((j > i) && message_present[i] && message_present[j]
                      && (message_signature[i] == message_signature[j]));
      end
    end
  end

  // Tag entries
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic [TAG_BITS-1:0] entry;

    always_comb begin
      entry                                        = '0;
      entry[TAG_VALID_BIT]                         = 1'b1;
      entry[TAG_PRESENT_BIT]                       = message_present[w];
      entry[TAG_VERSION_LSB +: VERSION_BITS]       = message_version;
      entry[TAG_BUCKET_LSB +: BUCKET_TAG_BITS]     = message_bucket[HASH_TAG_LSB +: BUCKET_TAG_BITS];
      entry[TAG_SIGNATURE_LSB +: SIGNATURE_BITS]   = message_signature[w];
    end

    assign tag_write_data[w] = entry;
  end

  // Data row
  // Header bit 56 inverts all three parity bits, so every word of the
  // row fails its check.
  assign row_rule  = message_rule[row];
  assign row_key   = row_rule[KEY_BITS-1:0];
  assign row_queue = row_rule[RULE_QUEUE_LSB +: QUEUE_BITS];
  assign parity0   = ^row_key[WORD_BITS-1:0] ^ message_invert;
  assign parity1   = ^row_key[2*WORD_BITS-1:WORD_BITS] ^ message_invert;
  assign parity2   = ^{message_version, row_queue, row_key[KEY_BITS-1:2*WORD_BITS]}
                   ^ parity0 ^ parity1 ^ message_invert;

  assign data_write      = (state == WRITE);
  assign data_address    = {set, row};
  assign data_write_data = {parity2, parity1, parity0,
                            {RESERVED_BITS{1'b0}},
                            message_version,
                            row_queue,
                            row_key};

endmodule
