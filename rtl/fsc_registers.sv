// ----------------------------------------------------------------------
// fsc_registers.sv
// Registers, counters and RSS writes in the core domain
// ----------------------------------------------------------------------

module fsc_registers
  import fsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  apb_reset,
  input  logic                  scan_en,
  input  logic                  sweep_done,

  // Handshake with the APB bridge
  input  logic                  request,
  input  logic [11:2]           address,
  input  logic                  write,
  input  logic [31:0]           write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  error,

  // Counted events
  input  logic [1:0]            lookup_accepted,
  input  logic [1:0]            result_valid,
  input  logic [1:0][1:0]       result_status,
  input  logic                  fetch_taken,
  input  logic                  message_done,
  input  logic                  frame_error,

  // Settings
  output logic                  parity_invert,
  output logic [63:27]          table_base,

  // RSS entry writes
  output logic                  rss_valid,
  output logic [2:0]            rss_slice,
  output logic [3:0]            rss_index,
  output logic [QUEUE_BITS-1:0] rss_queue,
  input  logic                  rss_done
);

  localparam logic [31:0] BLOCK_ID = 32'h4653_4301;

  // Word addresses
  localparam logic [11:2] ADDRESS_ID            = 10'h000;
  localparam logic [11:2] ADDRESS_CTRL          = 10'h001;
  localparam logic [11:2] ADDRESS_STATUS        = 10'h002;
  localparam logic [11:2] ADDRESS_TABLE_BASE_LO = 10'h003;
  localparam logic [11:2] ADDRESS_TABLE_BASE_HI = 10'h004;

  // Counter numbers, address 0x020 + 4k
  localparam int COUNT_LOOKUP      = 0;
  localparam int COUNT_RESULT      = 1;
  localparam int COUNT_FETCH       = 5;
  localparam int COUNT_MESSAGE     = 6;
  localparam int COUNT_FRAME_ERROR = 7;
  localparam int COUNTERS          = 8;

  logic                       request_sync;
  logic                       acknowledge_q;
  logic                       blocked_q;
  logic [1:0]                 settled_q;
  logic                       busy_q;
  logic                       reading_q;
  logic                       start;
  logic                       read_start;
  logic                       is_id;
  logic                       is_ctrl;
  logic                       is_status;
  logic                       is_base_lo;
  logic                       is_base_hi;
  logic                       is_counter;
  logic                       is_rss;
  logic                       readable;
  logic                       writable;
  logic                       permitted;
  logic                       write_strobe;
  logic                       respond;
  logic                       response_clk;
  logic [31:0]                register_value;
  logic [31:0]                west_value;
  logic [31:0]                east_value;
  logic                       value_clk;
  logic [31:0]                register_value_q;
  logic [31:0]                west_value_q;
  logic [31:0]                east_value_q;
  logic [31:0]                read_data_q;
  logic                       error_q;
  logic                       config_write;
  logic                       config_clk;
  logic                       parity_invert_q;
  logic [31:27]               base_lo_q;
  logic [63:32]               base_hi_q;
  logic [COUNTERS-1:0][1:0]   increment;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [2:0]                 rss_slice_q;
  logic [3:0]                 rss_index_q;
  logic [QUEUE_BITS-1:0]      rss_queue_q;

  // ====================================================================
  // Handshake, core side
  // ====================================================================

  // An APB reset clears the synchronizer, because the bridge's request is
  // low while it lasts
  fsc_sync u_request_sync (
    .clk   (clk),
    .reset (apb_reset),
    .in    (request),
    .out   (request_sync)
  );

  // After either reset the request must be seen low before it is served.
  // A request left high across a core reset is answered by the bridge alone.
  // The synchronizer shows its own reset value for two edges after an APB
  // reset, while the bridge's request may still stand from before a pulse
  // shorter than a pclk period, so the low is taken only after those edges.
  // A read waits one cycle for its value (see Response).
  assign start = request_sync && !acknowledge_q && !blocked_q && !busy_q && !reading_q;

  always_ff @(posedge clk) begin
    if (reset || apb_reset) begin
      acknowledge_q <= 1'b0;
      blocked_q     <= 1'b1;
      settled_q     <= '0;
      busy_q        <= 1'b0;
      reading_q     <= 1'b0;
    end else begin
      acknowledge_q <= request_sync && (acknowledge_q || respond);
      blocked_q     <= blocked_q && (request_sync || !settled_q[1]);
      settled_q     <= {settled_q[0], 1'b1};
      busy_q        <= (busy_q && !rss_done) || (write_strobe && is_rss);
      reading_q     <= read_start;
    end
  end

  assign acknowledge = acknowledge_q;

  // ====================================================================
  // Decode
  // ====================================================================

  assign is_id      = address == ADDRESS_ID;
  assign is_ctrl    = address == ADDRESS_CTRL;
  assign is_status  = address == ADDRESS_STATUS;
  assign is_base_lo = address == ADDRESS_TABLE_BASE_LO;
  assign is_base_hi = address == ADDRESS_TABLE_BASE_HI;
  assign is_counter = address[11:5] == 7'h01;
  assign is_rss     = address[11:9] == 3'b010;

  assign readable  = is_id || is_ctrl || is_status || is_base_lo || is_base_hi || is_counter;
  assign writable  = is_ctrl || is_base_lo || is_base_hi || is_counter || is_rss;
  assign permitted = sweep_done && (write ? writable : readable);

  assign write_strobe = start && permitted && write;
  assign read_start   = start && permitted && !write;

  // A read answers one cycle after its start, and an RSS write only once
  // its message is on the fill bus. Writes and refused accesses answer at
  // once.
  assign respond = (start && !read_start && !(write_strobe && is_rss)) || reading_q
                || (busy_q && rss_done);

  // ====================================================================
  // Response
  // ====================================================================

  always_comb begin
    case (address)
      ADDRESS_ID:            register_value = BLOCK_ID;
      ADDRESS_CTRL:          register_value = {31'b0, parity_invert_q};
      ADDRESS_STATUS:        register_value = {31'b0, sweep_done};
      ADDRESS_TABLE_BASE_LO: register_value = {base_lo_q, 27'b0};
      ADDRESS_TABLE_BASE_HI: register_value = base_hi_q;
      default:               register_value = '0;
    endcase
  end

  // Counters 0 to 4 and 5 to 7 are selected apart, because they stand at
  // opposite edges of the die. Each case names its counter, since one
  // indexed select was shared by both and crossed the die.
  always_comb begin
    west_value = '0;
    east_value = '0;
    if (is_counter) begin
      case (address[4:2])
        3'd0: west_value = counter[0];
        3'd1: west_value = counter[1];
        3'd2: west_value = counter[2];
        3'd3: west_value = counter[3];
        3'd4: west_value = counter[4];
        3'd5: east_value = counter[5];
        3'd6: east_value = counter[6];
        default: east_value = counter[7];
      endcase
    end
  end

  // A read takes its value at the start into registers beside each group
  // of counters, and the response register by the APB bridge joins them in
  // the next cycle. In one cycle, the counters' read across the die missed
  // setup by 640 ps on the first routed top.
  fsc_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (read_start),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    register_value_q <= register_value;
    west_value_q     <= west_value;
    east_value_q     <= east_value;
  end

  fsc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    error_q     <= start && !permitted;
    read_data_q <= reading_q ? (register_value_q | west_value_q | east_value_q) : '0;
  end

  assign read_data = read_data_q;
  assign error     = error_q;

  // ====================================================================
  // Settings
  // ====================================================================

  assign config_write = write_strobe && (is_ctrl || is_base_lo || is_base_hi);

  fsc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (reset || config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      parity_invert_q <= 1'b0;
      base_lo_q       <= '0;
      base_hi_q       <= '0;
    end else begin
      if (is_ctrl) begin
        parity_invert_q <= write_data[0];
      end
      if (is_base_lo) begin
        base_lo_q <= write_data[31:27];
      end
      if (is_base_hi) begin
        base_hi_q <= write_data;
      end
    end
  end

  assign parity_invert = parity_invert_q;
  assign table_base    = {base_hi_q, base_lo_q};

  // ====================================================================
  // Counters
  // ====================================================================

  always_comb begin
    increment[COUNT_LOOKUP] = 2'(lookup_accepted[0]) + 2'(lookup_accepted[1]);
    for (int k = 0; k < 4; k++) begin
      increment[COUNT_RESULT + k] = 2'(result_valid[0] && result_status[0] == 2'(k))
                                  + 2'(result_valid[1] && result_status[1] == 2'(k));
    end
    increment[COUNT_FETCH]       = 2'(fetch_taken);
    increment[COUNT_MESSAGE]     = 2'(message_done);
    increment[COUNT_FRAME_ERROR] = 2'(frame_error);
  end

  // A write clears the counter and wins over a count in the same cycle
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        count_clk;
    logic [31:0] count_q;

    assign clear = write_strobe && is_counter && address[4:2] == 3'(k);

    fsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || clear || increment[k] != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset || clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment[k]);
      end
    end

    assign counter[k] = count_q;
  end

  // ====================================================================
  // RSS writes
  // ====================================================================

  // The message keeps the entry and queue of the write that started it
  always_ff @(posedge clk) begin
    if (write_strobe && is_rss) begin
      rss_slice_q <= address[8:6];
      rss_index_q <= address[5:2];
      rss_queue_q <= write_data[QUEUE_BITS-1:0];
    end
  end

  assign rss_valid = busy_q;
  assign rss_slice = rss_slice_q;
  assign rss_index = rss_index_q;
  assign rss_queue = rss_queue_q;

endmodule
