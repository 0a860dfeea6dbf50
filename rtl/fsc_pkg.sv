// ----------------------------------------------------------------------
// fsc_pkg.sv
// Widths, codes and message layouts
// ----------------------------------------------------------------------

`ifndef FSC_QUEUE_DEPTH
`define FSC_QUEUE_DEPTH 5
`endif

package fsc_pkg;

  // Sizes
  localparam int SLICES             = 8;
  localparam int SETS               = 64;
  localparam int WAYS               = 4;
  localparam int KEY_BITS           = 304;
  localparam int HASH_BITS          = 32;
  localparam int HANDLE_BITS        = 16;
  localparam int QUEUE_BITS         = 12;
  localparam int VERSION_BITS       = 4;
  localparam int BUCKET_BITS        = 19;
  localparam int BUCKET_TAG_BITS    = 10;
  localparam int SIGNATURE_BITS     = 12;
  localparam int RSS_ENTRIES        = 16;
  localparam int MISS_ENTRIES       = 4;
  localparam int QUEUE_DEPTH        = `FSC_QUEUE_DEPTH;
  localparam int RESULT_BUFFER      = 4;
  localparam int WINDOW_ENTRIES     = 4;
  localparam int BEAT_BITS          = 256;
  localparam int MESSAGE_BEATS      = 6;
  localparam int FETCH_BITS         = 72;
  localparam int SLICE_SCAN_CHAINS  = 6;
  localparam int TOP_SCAN_CHAINS    = 8;
  localparam int SCAN_CHAINS        = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Hash fields
  localparam int HASH_SLICE_LSB     = 0;
  localparam int HASH_SET_LSB       = 3;
  localparam int HASH_TAG_LSB       = 9;
  localparam int HASH_SIGNATURE_LSB = 19;
  localparam int HASH_RSS_LSB       = 28;

  // Result status
  localparam logic [1:0] STATUS_HIT     = 2'd0;
  localparam logic [1:0] STATUS_NO_RULE = 2'd1;
  localparam logic [1:0] STATUS_MISS    = 2'd2;
  localparam logic [1:0] STATUS_ERROR   = 2'd3;

  // Message types, header byte 0
  localparam logic [7:0] MESSAGE_FILL   = 8'h01;
  localparam logic [7:0] MESSAGE_UPDATE = 8'h02;
  localparam logic [7:0] MESSAGE_RSS    = 8'h03;

  // Header beat fields
  localparam int HEADER_TYPE_LSB      = 0;
  localparam int HEADER_TAG_LSB       = 8;
  localparam int HEADER_BUCKET_LSB    = 16;
  localparam int HEADER_VERSION_LSB   = 40;
  localparam int HEADER_PRESENT_LSB   = 48;
  localparam int HEADER_SIGNATURE_LSB = 64;
  localparam int HEADER_SIGNATURE_STEP = 16;
  localparam int HEADER_RSS_INDEX_LSB = 16;
  localparam int HEADER_RSS_QUEUE_LSB = 32;

  // Rule records in the message body (beats 1 to 5)
  localparam int RULE_RECORD_BITS   = 320;
  localparam int RULE_QUEUE_LSB     = 304;

  // Tag entry, one per way
  localparam int TAG_BITS           = 28;
  localparam int TAG_SIGNATURE_LSB  = 0;
  localparam int TAG_BUCKET_LSB     = 12;
  localparam int TAG_VERSION_LSB    = 22;
  localparam int TAG_PRESENT_BIT    = 26;
  localparam int TAG_VALID_BIT      = 27;

  // Data row, three 128-bit words
  localparam int ROW_BITS           = 384;
  localparam int ROW_QUEUE_LSB      = 304;
  localparam int ROW_VERSION_LSB    = 316;
  localparam int ROW_PARITY_LSB     = 381;

endpackage
