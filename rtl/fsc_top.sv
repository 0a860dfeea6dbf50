// ----------------------------------------------------------------------
// fsc_top.sv
// Flow-steering rule cache, eight slices and top logic
// ----------------------------------------------------------------------

module fsc_top
  import fsc_pkg::*;
(
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // Lookup pipe 0
  input  logic                       lk0_req_valid,
  output logic                       lk0_req_ready,
  input  logic [KEY_BITS-1:0]        lk0_req_key,
  input  logic [HASH_BITS-1:0]       lk0_req_hash,
  input  logic [HANDLE_BITS-1:0]     lk0_req_handle,
  input  logic                       lk0_req_prefetch,
  output logic                       lk0_rsp_valid,
  output logic [HANDLE_BITS-1:0]     lk0_rsp_handle,
  output logic [1:0]                 lk0_rsp_status,
  output logic [QUEUE_BITS-1:0]      lk0_rsp_queue,

  // Lookup pipe 1
  input  logic                       lk1_req_valid,
  output logic                       lk1_req_ready,
  input  logic [KEY_BITS-1:0]        lk1_req_key,
  input  logic [HASH_BITS-1:0]       lk1_req_hash,
  input  logic [HANDLE_BITS-1:0]     lk1_req_handle,
  input  logic                       lk1_req_prefetch,
  output logic                       lk1_rsp_valid,
  output logic [HANDLE_BITS-1:0]     lk1_rsp_handle,
  output logic [1:0]                 lk1_rsp_status,
  output logic [QUEUE_BITS-1:0]      lk1_rsp_queue,

  // Host fetch requests
  output logic                       host_fetch_valid,
  input  logic                       host_fetch_ready,
  output logic [FETCH_BITS-1:0]      host_fetch_data,

  // Fill and update stream
  input  logic                       host_fill_valid,
  output logic                       host_fill_ready,
  input  logic [BEAT_BITS-1:0]       host_fill_data,
  input  logic                       host_fill_last,

  // APB3
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);


  localparam int ROWS = SLICES / 2;

  // Resets
  logic                                   core_reset;
  logic                                   apb_reset;
  logic                                   core_reset_apb;
  logic                                   apb_reset_core;
  logic                                   port_reset;
  logic [7:0]                             slice_reset_q;
  logic [ROWS-1:0]                        row_done_q;
  logic                                   sweep_done_q;
  (* keep *) logic                        sweep_done_registers_q;

  // Dispatch picks
  logic                                   pick0_valid;
  logic [KEY_BITS-1:0]                    pick0_key;
  logic [HASH_BITS-1:0]                   pick0_hash;
  logic [HANDLE_BITS-1:0]                 pick0_handle;
  logic                                   pick0_prefetch;
  logic                                   pick1_valid;
  logic [KEY_BITS-1:0]                    pick1_key;
  logic [HASH_BITS-1:0]                   pick1_hash;
  logic [HANDLE_BITS-1:0]                 pick1_handle;
  logic                                   pick1_prefetch;

  // Request bus to the west slices
  logic                                   req0_valid;
  logic [KEY_BITS-1:0]                    req0_key;
  logic [HASH_BITS-1:0]                   req0_hash;
  logic [HANDLE_BITS-1:0]                 req0_handle;
  logic                                   req0_prefetch;
  logic                                   req1_valid;
  logic [KEY_BITS-1:0]                    req1_key;
  logic [HASH_BITS-1:0]                   req1_hash;
  logic [HANDLE_BITS-1:0]                 req1_handle;
  logic                                   req1_prefetch;

  // Channels seen by the top, by slice
  logic [SLICES-1:0]                      queue_credit;
  logic [SLICES-1:0]                      init_done;
  logic [SLICES-1:0]                      result_valid;
  logic [SLICES-1:0]                      result_pipe;
  logic [SLICES-1:0][HANDLE_BITS-1:0]     result_handle;
  logic [SLICES-1:0][1:0]                 result_status;
  logic [SLICES-1:0][QUEUE_BITS-1:0]      result_queue;
  logic [SLICES-1:0]                      result_credit;
  logic [SLICES-1:0]                      fetch_valid;
  logic [SLICES-1:0][BUCKET_BITS-1:0]     fetch_bucket;
  logic [SLICES-1:0][1:0]                 fetch_entry;
  logic [SLICES-1:0]                      fetch_credit;
  logic [SLICES-1:0]                      message_credit;

  // Fill bus to the east slices
  logic                                   fill_valid;
  logic [2:0]                             fill_slice;
  logic                                   fill_last;
  logic [BEAT_BITS-1:0]                   fill_data;

  // Channels across the vertical channel, by row
  logic [ROWS-1:0]                        cross_req0_valid;
  logic [ROWS-1:0][KEY_BITS-1:0]          cross_req0_key;
  logic [ROWS-1:0][HASH_BITS-1:0]         cross_req0_hash;
  logic [ROWS-1:0][HANDLE_BITS-1:0]       cross_req0_handle;
  logic [ROWS-1:0]                        cross_req0_prefetch;
  logic [ROWS-1:0]                        cross_req1_valid;
  logic [ROWS-1:0][KEY_BITS-1:0]          cross_req1_key;
  logic [ROWS-1:0][HASH_BITS-1:0]         cross_req1_hash;
  logic [ROWS-1:0][HANDLE_BITS-1:0]       cross_req1_handle;
  logic [ROWS-1:0]                        cross_req1_prefetch;
  logic [ROWS-1:0]                        cross_rsp_valid;
  logic [ROWS-1:0]                        cross_rsp_pipe;
  logic [ROWS-1:0][HANDLE_BITS-1:0]       cross_rsp_handle;
  logic [ROWS-1:0][1:0]                   cross_rsp_status;
  logic [ROWS-1:0][QUEUE_BITS-1:0]        cross_rsp_queue;
  logic [ROWS-1:0]                        cross_rsp_credit;
  logic [ROWS-1:0]                        cross_req_credit;
  logic [ROWS-1:0]                        cross_init_done;
  logic [ROWS-1:0]                        cross_fill_valid;
  logic [ROWS-1:0][2:0]                   cross_fill_slice;
  logic [ROWS-1:0]                        cross_fill_last;
  logic [ROWS-1:0][BEAT_BITS-1:0]         cross_fill_data;
  logic [ROWS-1:0]                        cross_fill_credit;
  logic [ROWS-1:0]                        cross_fetch_valid;
  logic [ROWS-1:0][BUCKET_BITS-1:0]       cross_fetch_bucket;
  logic [ROWS-1:0][1:0]                   cross_fetch_entry;
  logic [ROWS-1:0]                        cross_fetch_credit;

  // Handshake outputs before the reset gate
  logic [1:0]                             lookup_ready;
  logic [1:0]                             lookup_result;
  logic                                   fill_ready;
  logic                                   fetch_offered;

  // Registers and events
  logic [1:0]                             lookup_accepted;
  logic                                   fetch_taken;
  logic                                   message_done;
  logic                                   frame_error;
  logic                                   parity_invert;
  logic [63:27]                           table_base;
  logic                                   rss_valid;
  logic [2:0]                             rss_slice;
  logic [3:0]                             rss_index;
  logic [QUEUE_BITS-1:0]                  rss_queue;
  logic                                   rss_done;
  logic                                   apb_request;
  logic [11:2]                            apb_address;
  logic                                   apb_write;
  logic [31:0]                            apb_write_data;
  logic                                   apb_acknowledge;
  logic [31:0]                            apb_read_data;
  logic                                   apb_error;

  // ====================================================================
  // Resets
  // ====================================================================

  fsc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  fsc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // Each reset also clears the other domain's side of the handshake
  fsc_reset_sync u_core_reset_apb_sync (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_apb)
  );

  fsc_reset_sync u_apb_reset_core_sync (
    .clk        (clk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset_core)
  );

  // The handshake registers take their synchronous reset one edge after
  // rst_n falls, so their outputs are also held low by a reset that asserts
  // with rst_n itself. It has a synchronizer of its own, so that the gates
  // at the edges hang on a short net rather than on the core reset's tree.
  fsc_reset_sync u_port_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (port_reset)
  );

  assign lk0_req_ready    = lookup_ready[0] && !port_reset;
  assign lk1_req_ready    = lookup_ready[1] && !port_reset;
  assign lk0_rsp_valid    = lookup_result[0] && !port_reset;
  assign lk1_rsp_valid    = lookup_result[1] && !port_reset;
  assign host_fill_ready  = fill_ready && !port_reset;
  assign host_fetch_valid = fetch_offered && !port_reset;

  // One reset register a slice, placed beside its pin. A single register
  // drove all eight reset pins across the die and missed setup at slice 6.
  // The keep attribute stops synthesis from merging them again.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice_reset
    (* keep *) logic reset_q;

    always_ff @(posedge clk) begin
      reset_q <= core_reset;
    end

    assign slice_reset_q[slice] = reset_q;
  end

  // Sweep status, one register a slice row beside the row's west pins and
  // then the AND of the rows. The AND of all eight slices crossed the die
  // in one cycle and missed setup by 155.6 ps. Each row register takes the
  // reset of its own west slice, like the slice's init_done.
  for (genvar row = 0; row < ROWS; row++) begin : g_row_done
    (* keep *) logic done_q;

    always_ff @(posedge clk) begin
      if (slice_reset_q[2*row]) begin
        done_q <= 1'b0;
      end else begin
        done_q <= init_done[2*row] && init_done[2*row+1];
      end
    end

    assign row_done_q[row] = done_q;
  end

  // The register block takes a copy of its own, placed beside it: from the
  // dispatcher's end of the die the status crossed to the counters' clock
  // gates and missed setup by 163.6 ps. The keep attribute holds the two
  // registers apart through synthesis.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_done_q           <= 1'b0;
      sweep_done_registers_q <= 1'b0;
    end else begin
      sweep_done_q           <= &row_done_q;
      sweep_done_registers_q <= &row_done_q;
    end
  end

  // ====================================================================
  // Lookup dispatch and results
  // ====================================================================

  fsc_dispatch u_dispatch (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done_q),
    .lk0_req_valid    (lk0_req_valid),
    .lk0_req_ready    (lookup_ready[0]),
    .lk0_req_key      (lk0_req_key),
    .lk0_req_hash     (lk0_req_hash),
    .lk0_req_handle   (lk0_req_handle),
    .lk0_req_prefetch (lk0_req_prefetch),
    .lk1_req_valid    (lk1_req_valid),
    .lk1_req_ready    (lookup_ready[1]),
    .lk1_req_key      (lk1_req_key),
    .lk1_req_hash     (lk1_req_hash),
    .lk1_req_handle   (lk1_req_handle),
    .lk1_req_prefetch (lk1_req_prefetch),
    .accepted         (lookup_accepted),
    .req_credit       (queue_credit),
    .req0_valid       (pick0_valid),
    .req0_key         (pick0_key),
    .req0_hash        (pick0_hash),
    .req0_handle      (pick0_handle),
    .req0_prefetch    (pick0_prefetch),
    .req1_valid       (pick1_valid),
    .req1_key         (pick1_key),
    .req1_hash        (pick1_hash),
    .req1_handle      (pick1_handle),
    .req1_prefetch    (pick1_prefetch)
  );

  // The bus gets a cycle of its own to reach the top row of slices
  fsc_request_stage u_request_stage (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .pick0_valid    (pick0_valid),
    .pick0_key      (pick0_key),
    .pick0_hash     (pick0_hash),
    .pick0_handle   (pick0_handle),
    .pick0_prefetch (pick0_prefetch),
    .pick1_valid    (pick1_valid),
    .pick1_key      (pick1_key),
    .pick1_hash     (pick1_hash),
    .pick1_handle   (pick1_handle),
    .pick1_prefetch (pick1_prefetch),
    .req0_valid     (req0_valid),
    .req0_key       (req0_key),
    .req0_hash      (req0_hash),
    .req0_handle    (req0_handle),
    .req0_prefetch  (req0_prefetch),
    .req1_valid     (req1_valid),
    .req1_key       (req1_key),
    .req1_hash      (req1_hash),
    .req1_handle    (req1_handle),
    .req1_prefetch  (req1_prefetch)
  );

  fsc_collect u_collect (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .rsp_valid      (result_valid),
    .rsp_pipe       (result_pipe),
    .rsp_handle     (result_handle),
    .rsp_status     (result_status),
    .rsp_queue      (result_queue),
    .rsp_credit     (result_credit),
    .lk0_rsp_valid  (lookup_result[0]),
    .lk0_rsp_handle (lk0_rsp_handle),
    .lk0_rsp_status (lk0_rsp_status),
    .lk0_rsp_queue  (lk0_rsp_queue),
    .lk1_rsp_valid  (lookup_result[1]),
    .lk1_rsp_handle (lk1_rsp_handle),
    .lk1_rsp_status (lk1_rsp_status),
    .lk1_rsp_queue  (lk1_rsp_queue)
  );

  // ====================================================================
  // Host fetches, fills and updates
  // ====================================================================

  fsc_fetch u_fetch (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .fetch_valid      (fetch_valid),
    .fetch_bucket     (fetch_bucket),
    .fetch_entry      (fetch_entry),
    .fetch_credit     (fetch_credit),
    .table_base       (table_base),
    .host_fetch_valid (fetch_offered),
    .host_fetch_ready (host_fetch_ready),
    .host_fetch_data  (host_fetch_data),
    .taken            (fetch_taken)
  );

  fsc_distribute u_distribute (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done_q),
    .parity_invert   (parity_invert),
    .host_fill_valid (host_fill_valid),
    .host_fill_ready (fill_ready),
    .host_fill_data  (host_fill_data),
    .host_fill_last  (host_fill_last),
    .rss_valid       (rss_valid),
    .rss_slice       (rss_slice),
    .rss_index       (rss_index),
    .rss_queue       (rss_queue),
    .rss_done        (rss_done),
    .fill_credit     (message_credit),
    .fill_valid      (fill_valid),
    .fill_slice      (fill_slice),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .message_done    (message_done),
    .frame_error     (frame_error)
  );

  // ====================================================================
  // APB and registers
  // ====================================================================

  fsc_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .reset       (apb_reset),
    .core_reset  (core_reset_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (apb_request),
    .address     (apb_address),
    .write       (apb_write),
    .write_data  (apb_write_data),
    .acknowledge (apb_acknowledge),
    .read_data   (apb_read_data),
    .error       (apb_error)
  );

  fsc_registers u_registers (
    .clk             (clk),
    .reset           (core_reset),
    .apb_reset       (apb_reset_core),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done_registers_q),
    .request         (apb_request),
    .address         (apb_address),
    .write           (apb_write),
    .write_data      (apb_write_data),
    .acknowledge     (apb_acknowledge),
    .read_data       (apb_read_data),
    .error           (apb_error),
    .lookup_accepted (lookup_accepted),
    .result_valid    (lookup_result),
    .result_status   ({lk1_rsp_status, lk0_rsp_status}),
    .fetch_taken     (fetch_taken),
    .message_done    (message_done),
    .frame_error     (frame_error),
    .parity_invert   (parity_invert),
    .table_base      (table_base),
    .rss_valid       (rss_valid),
    .rss_slice       (rss_slice),
    .rss_index       (rss_index),
    .rss_queue       (rss_queue),
    .rss_done        (rss_done)
  );

  // ====================================================================
  // Slices
  // ====================================================================

  // West slices take the request bus and carry results west. East slices
  // take the fill bus and carry fetches east. Ports that face no neighbour
  // are tied low or left open.
  /* verilator lint_off PINCONNECTEMPTY */

  fsc_slice u_slice_0 (
    .clk                  (clk),
    .reset                (slice_reset_q[0]),
    .slice_id             (3'd0),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:0]),
    .scan_out             (scan_out[5:0]),
    .req0_valid           (req0_valid),
    .req0_key             (req0_key),
    .req0_hash            (req0_hash),
    .req0_handle          (req0_handle),
    .req0_prefetch        (req0_prefetch),
    .req1_valid           (req1_valid),
    .req1_key             (req1_key),
    .req1_hash            (req1_hash),
    .req1_handle          (req1_handle),
    .req1_prefetch        (req1_prefetch),
    .fwd0_valid           (cross_req0_valid[0]),
    .fwd0_key             (cross_req0_key[0]),
    .fwd0_hash            (cross_req0_hash[0]),
    .fwd0_handle          (cross_req0_handle[0]),
    .fwd0_prefetch        (cross_req0_prefetch[0]),
    .fwd1_valid           (cross_req1_valid[0]),
    .fwd1_key             (cross_req1_key[0]),
    .fwd1_hash            (cross_req1_hash[0]),
    .fwd1_handle          (cross_req1_handle[0]),
    .fwd1_prefetch        (cross_req1_prefetch[0]),
    .rsp_valid            (result_valid[0]),
    .rsp_pipe             (result_pipe[0]),
    .rsp_handle           (result_handle[0]),
    .rsp_status           (result_status[0]),
    .rsp_queue            (result_queue[0]),
    .rsp_credit           (result_credit[0]),
    .req_credit           (queue_credit[0]),
    .init_done            (init_done[0]),
    .thru_rsp_valid_in    (cross_rsp_valid[0]),
    .thru_rsp_pipe_in     (cross_rsp_pipe[0]),
    .thru_rsp_handle_in   (cross_rsp_handle[0]),
    .thru_rsp_status_in   (cross_rsp_status[0]),
    .thru_rsp_queue_in    (cross_rsp_queue[0]),
    .thru_req_credit_in   (cross_req_credit[0]),
    .thru_init_done_in    (cross_init_done[0]),
    .thru_rsp_valid       (result_valid[1]),
    .thru_rsp_pipe        (result_pipe[1]),
    .thru_rsp_handle      (result_handle[1]),
    .thru_rsp_status      (result_status[1]),
    .thru_rsp_queue       (result_queue[1]),
    .thru_req_credit      (queue_credit[1]),
    .thru_init_done       (init_done[1]),
    .thru_rsp_credit_in   (result_credit[1]),
    .thru_rsp_credit      (cross_rsp_credit[0]),
    .fill_valid           (cross_fill_valid[0]),
    .fill_slice           (cross_fill_slice[0]),
    .fill_last            (cross_fill_last[0]),
    .fill_data            (cross_fill_data[0]),
    .fill_out_valid       (),
    .fill_out_slice       (),
    .fill_out_last        (),
    .fill_out_data        (),
    .fill_credit          (cross_fill_credit[0]),
    .thru_fill_credit_in  (1'b0),
    .thru_fill_credit     (),
    .fetch_valid          (cross_fetch_valid[0]),
    .fetch_bucket         (cross_fetch_bucket[0]),
    .fetch_entry          (cross_fetch_entry[0]),
    .fetch_credit         (cross_fetch_credit[0]),
    .thru_fetch_valid_in  (1'b0),
    .thru_fetch_bucket_in ('0),
    .thru_fetch_entry_in  ('0),
    .thru_fetch_valid     (),
    .thru_fetch_bucket    (),
    .thru_fetch_entry     (),
    .thru_fetch_credit_in (1'b0),
    .thru_fetch_credit    ()
  );

  fsc_slice u_slice_1 (
    .clk                  (clk),
    .reset                (slice_reset_q[1]),
    .slice_id             (3'd1),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:6]),
    .scan_out             (scan_out[11:6]),
    .req0_valid           (cross_req0_valid[0]),
    .req0_key             (cross_req0_key[0]),
    .req0_hash            (cross_req0_hash[0]),
    .req0_handle          (cross_req0_handle[0]),
    .req0_prefetch        (cross_req0_prefetch[0]),
    .req1_valid           (cross_req1_valid[0]),
    .req1_key             (cross_req1_key[0]),
    .req1_hash            (cross_req1_hash[0]),
    .req1_handle          (cross_req1_handle[0]),
    .req1_prefetch        (cross_req1_prefetch[0]),
    .fwd0_valid           (),
    .fwd0_key             (),
    .fwd0_hash            (),
    .fwd0_handle          (),
    .fwd0_prefetch        (),
    .fwd1_valid           (),
    .fwd1_key             (),
    .fwd1_hash            (),
    .fwd1_handle          (),
    .fwd1_prefetch        (),
    .rsp_valid            (cross_rsp_valid[0]),
    .rsp_pipe             (cross_rsp_pipe[0]),
    .rsp_handle           (cross_rsp_handle[0]),
    .rsp_status           (cross_rsp_status[0]),
    .rsp_queue            (cross_rsp_queue[0]),
    .rsp_credit           (cross_rsp_credit[0]),
    .req_credit           (cross_req_credit[0]),
    .init_done            (cross_init_done[0]),
    .thru_rsp_valid_in    (1'b0),
    .thru_rsp_pipe_in     (1'b0),
    .thru_rsp_handle_in   ('0),
    .thru_rsp_status_in   ('0),
    .thru_rsp_queue_in    ('0),
    .thru_req_credit_in   (1'b0),
    .thru_init_done_in    (1'b0),
    .thru_rsp_valid       (),
    .thru_rsp_pipe        (),
    .thru_rsp_handle      (),
    .thru_rsp_status      (),
    .thru_rsp_queue       (),
    .thru_req_credit      (),
    .thru_init_done       (),
    .thru_rsp_credit_in   (1'b0),
    .thru_rsp_credit      (),
    .fill_valid           (fill_valid),
    .fill_slice           (fill_slice),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .fill_out_valid       (cross_fill_valid[0]),
    .fill_out_slice       (cross_fill_slice[0]),
    .fill_out_last        (cross_fill_last[0]),
    .fill_out_data        (cross_fill_data[0]),
    .fill_credit          (message_credit[1]),
    .thru_fill_credit_in  (cross_fill_credit[0]),
    .thru_fill_credit     (message_credit[0]),
    .fetch_valid          (fetch_valid[1]),
    .fetch_bucket         (fetch_bucket[1]),
    .fetch_entry          (fetch_entry[1]),
    .fetch_credit         (fetch_credit[1]),
    .thru_fetch_valid_in  (cross_fetch_valid[0]),
    .thru_fetch_bucket_in (cross_fetch_bucket[0]),
    .thru_fetch_entry_in  (cross_fetch_entry[0]),
    .thru_fetch_valid     (fetch_valid[0]),
    .thru_fetch_bucket    (fetch_bucket[0]),
    .thru_fetch_entry     (fetch_entry[0]),
    .thru_fetch_credit_in (fetch_credit[0]),
    .thru_fetch_credit    (cross_fetch_credit[0])
  );

  fsc_slice u_slice_2 (
    .clk                  (clk),
    .reset                (slice_reset_q[2]),
    .slice_id             (3'd2),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[17:12]),
    .scan_out             (scan_out[17:12]),
    .req0_valid           (req0_valid),
    .req0_key             (req0_key),
    .req0_hash            (req0_hash),
    .req0_handle          (req0_handle),
    .req0_prefetch        (req0_prefetch),
    .req1_valid           (req1_valid),
    .req1_key             (req1_key),
    .req1_hash            (req1_hash),
    .req1_handle          (req1_handle),
    .req1_prefetch        (req1_prefetch),
    .fwd0_valid           (cross_req0_valid[1]),
    .fwd0_key             (cross_req0_key[1]),
    .fwd0_hash            (cross_req0_hash[1]),
    .fwd0_handle          (cross_req0_handle[1]),
    .fwd0_prefetch        (cross_req0_prefetch[1]),
    .fwd1_valid           (cross_req1_valid[1]),
    .fwd1_key             (cross_req1_key[1]),
    .fwd1_hash            (cross_req1_hash[1]),
    .fwd1_handle          (cross_req1_handle[1]),
    .fwd1_prefetch        (cross_req1_prefetch[1]),
    .rsp_valid            (result_valid[2]),
    .rsp_pipe             (result_pipe[2]),
    .rsp_handle           (result_handle[2]),
    .rsp_status           (result_status[2]),
    .rsp_queue            (result_queue[2]),
    .rsp_credit           (result_credit[2]),
    .req_credit           (queue_credit[2]),
    .init_done            (init_done[2]),
    .thru_rsp_valid_in    (cross_rsp_valid[1]),
    .thru_rsp_pipe_in     (cross_rsp_pipe[1]),
    .thru_rsp_handle_in   (cross_rsp_handle[1]),
    .thru_rsp_status_in   (cross_rsp_status[1]),
    .thru_rsp_queue_in    (cross_rsp_queue[1]),
    .thru_req_credit_in   (cross_req_credit[1]),
    .thru_init_done_in    (cross_init_done[1]),
    .thru_rsp_valid       (result_valid[3]),
    .thru_rsp_pipe        (result_pipe[3]),
    .thru_rsp_handle      (result_handle[3]),
    .thru_rsp_status      (result_status[3]),
    .thru_rsp_queue       (result_queue[3]),
    .thru_req_credit      (queue_credit[3]),
    .thru_init_done       (init_done[3]),
    .thru_rsp_credit_in   (result_credit[3]),
    .thru_rsp_credit      (cross_rsp_credit[1]),
    .fill_valid           (cross_fill_valid[1]),
    .fill_slice           (cross_fill_slice[1]),
    .fill_last            (cross_fill_last[1]),
    .fill_data            (cross_fill_data[1]),
    .fill_out_valid       (),
    .fill_out_slice       (),
    .fill_out_last        (),
    .fill_out_data        (),
    .fill_credit          (cross_fill_credit[1]),
    .thru_fill_credit_in  (1'b0),
    .thru_fill_credit     (),
    .fetch_valid          (cross_fetch_valid[1]),
    .fetch_bucket         (cross_fetch_bucket[1]),
    .fetch_entry          (cross_fetch_entry[1]),
    .fetch_credit         (cross_fetch_credit[1]),
    .thru_fetch_valid_in  (1'b0),
    .thru_fetch_bucket_in ('0),
    .thru_fetch_entry_in  ('0),
    .thru_fetch_valid     (),
    .thru_fetch_bucket    (),
    .thru_fetch_entry     (),
    .thru_fetch_credit_in (1'b0),
    .thru_fetch_credit    ()
  );

  fsc_slice u_slice_3 (
    .clk                  (clk),
    .reset                (slice_reset_q[3]),
    .slice_id             (3'd3),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:18]),
    .scan_out             (scan_out[23:18]),
    .req0_valid           (cross_req0_valid[1]),
    .req0_key             (cross_req0_key[1]),
    .req0_hash            (cross_req0_hash[1]),
    .req0_handle          (cross_req0_handle[1]),
    .req0_prefetch        (cross_req0_prefetch[1]),
    .req1_valid           (cross_req1_valid[1]),
    .req1_key             (cross_req1_key[1]),
    .req1_hash            (cross_req1_hash[1]),
    .req1_handle          (cross_req1_handle[1]),
    .req1_prefetch        (cross_req1_prefetch[1]),
    .fwd0_valid           (),
    .fwd0_key             (),
    .fwd0_hash            (),
    .fwd0_handle          (),
    .fwd0_prefetch        (),
    .fwd1_valid           (),
    .fwd1_key             (),
    .fwd1_hash            (),
    .fwd1_handle          (),
    .fwd1_prefetch        (),
    .rsp_valid            (cross_rsp_valid[1]),
    .rsp_pipe             (cross_rsp_pipe[1]),
    .rsp_handle           (cross_rsp_handle[1]),
    .rsp_status           (cross_rsp_status[1]),
    .rsp_queue            (cross_rsp_queue[1]),
    .rsp_credit           (cross_rsp_credit[1]),
    .req_credit           (cross_req_credit[1]),
    .init_done            (cross_init_done[1]),
    .thru_rsp_valid_in    (1'b0),
    .thru_rsp_pipe_in     (1'b0),
    .thru_rsp_handle_in   ('0),
    .thru_rsp_status_in   ('0),
    .thru_rsp_queue_in    ('0),
    .thru_req_credit_in   (1'b0),
    .thru_init_done_in    (1'b0),
    .thru_rsp_valid       (),
    .thru_rsp_pipe        (),
    .thru_rsp_handle      (),
    .thru_rsp_status      (),
    .thru_rsp_queue       (),
    .thru_req_credit      (),
    .thru_init_done       (),
    .thru_rsp_credit_in   (1'b0),
    .thru_rsp_credit      (),
    .fill_valid           (fill_valid),
    .fill_slice           (fill_slice),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .fill_out_valid       (cross_fill_valid[1]),
    .fill_out_slice       (cross_fill_slice[1]),
    .fill_out_last        (cross_fill_last[1]),
    .fill_out_data        (cross_fill_data[1]),
    .fill_credit          (message_credit[3]),
    .thru_fill_credit_in  (cross_fill_credit[1]),
    .thru_fill_credit     (message_credit[2]),
    .fetch_valid          (fetch_valid[3]),
    .fetch_bucket         (fetch_bucket[3]),
    .fetch_entry          (fetch_entry[3]),
    .fetch_credit         (fetch_credit[3]),
    .thru_fetch_valid_in  (cross_fetch_valid[1]),
    .thru_fetch_bucket_in (cross_fetch_bucket[1]),
    .thru_fetch_entry_in  (cross_fetch_entry[1]),
    .thru_fetch_valid     (fetch_valid[2]),
    .thru_fetch_bucket    (fetch_bucket[2]),
    .thru_fetch_entry     (fetch_entry[2]),
    .thru_fetch_credit_in (fetch_credit[2]),
    .thru_fetch_credit    (cross_fetch_credit[1])
  );

  fsc_slice u_slice_4 (
    .clk                  (clk),
    .reset                (slice_reset_q[4]),
    .slice_id             (3'd4),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[29:24]),
    .scan_out             (scan_out[29:24]),
    .req0_valid           (req0_valid),
    .req0_key             (req0_key),
    .req0_hash            (req0_hash),
    .req0_handle          (req0_handle),
    .req0_prefetch        (req0_prefetch),
    .req1_valid           (req1_valid),
    .req1_key             (req1_key),
    .req1_hash            (req1_hash),
    .req1_handle          (req1_handle),
    .req1_prefetch        (req1_prefetch),
    .fwd0_valid           (cross_req0_valid[2]),
    .fwd0_key             (cross_req0_key[2]),
    .fwd0_hash            (cross_req0_hash[2]),
    .fwd0_handle          (cross_req0_handle[2]),
    .fwd0_prefetch        (cross_req0_prefetch[2]),
    .fwd1_valid           (cross_req1_valid[2]),
    .fwd1_key             (cross_req1_key[2]),
    .fwd1_hash            (cross_req1_hash[2]),
    .fwd1_handle          (cross_req1_handle[2]),
    .fwd1_prefetch        (cross_req1_prefetch[2]),
    .rsp_valid            (result_valid[4]),
    .rsp_pipe             (result_pipe[4]),
    .rsp_handle           (result_handle[4]),
    .rsp_status           (result_status[4]),
    .rsp_queue            (result_queue[4]),
    .rsp_credit           (result_credit[4]),
    .req_credit           (queue_credit[4]),
    .init_done            (init_done[4]),
    .thru_rsp_valid_in    (cross_rsp_valid[2]),
    .thru_rsp_pipe_in     (cross_rsp_pipe[2]),
    .thru_rsp_handle_in   (cross_rsp_handle[2]),
    .thru_rsp_status_in   (cross_rsp_status[2]),
    .thru_rsp_queue_in    (cross_rsp_queue[2]),
    .thru_req_credit_in   (cross_req_credit[2]),
    .thru_init_done_in    (cross_init_done[2]),
    .thru_rsp_valid       (result_valid[5]),
    .thru_rsp_pipe        (result_pipe[5]),
    .thru_rsp_handle      (result_handle[5]),
    .thru_rsp_status      (result_status[5]),
    .thru_rsp_queue       (result_queue[5]),
    .thru_req_credit      (queue_credit[5]),
    .thru_init_done       (init_done[5]),
    .thru_rsp_credit_in   (result_credit[5]),
    .thru_rsp_credit      (cross_rsp_credit[2]),
    .fill_valid           (cross_fill_valid[2]),
    .fill_slice           (cross_fill_slice[2]),
    .fill_last            (cross_fill_last[2]),
    .fill_data            (cross_fill_data[2]),
    .fill_out_valid       (),
    .fill_out_slice       (),
    .fill_out_last        (),
    .fill_out_data        (),
    .fill_credit          (cross_fill_credit[2]),
    .thru_fill_credit_in  (1'b0),
    .thru_fill_credit     (),
    .fetch_valid          (cross_fetch_valid[2]),
    .fetch_bucket         (cross_fetch_bucket[2]),
    .fetch_entry          (cross_fetch_entry[2]),
    .fetch_credit         (cross_fetch_credit[2]),
    .thru_fetch_valid_in  (1'b0),
    .thru_fetch_bucket_in ('0),
    .thru_fetch_entry_in  ('0),
    .thru_fetch_valid     (),
    .thru_fetch_bucket    (),
    .thru_fetch_entry     (),
    .thru_fetch_credit_in (1'b0),
    .thru_fetch_credit    ()
  );

  fsc_slice u_slice_5 (
    .clk                  (clk),
    .reset                (slice_reset_q[5]),
    .slice_id             (3'd5),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[35:30]),
    .scan_out             (scan_out[35:30]),
    .req0_valid           (cross_req0_valid[2]),
    .req0_key             (cross_req0_key[2]),
    .req0_hash            (cross_req0_hash[2]),
    .req0_handle          (cross_req0_handle[2]),
    .req0_prefetch        (cross_req0_prefetch[2]),
    .req1_valid           (cross_req1_valid[2]),
    .req1_key             (cross_req1_key[2]),
    .req1_hash            (cross_req1_hash[2]),
    .req1_handle          (cross_req1_handle[2]),
    .req1_prefetch        (cross_req1_prefetch[2]),
    .fwd0_valid           (),
    .fwd0_key             (),
    .fwd0_hash            (),
    .fwd0_handle          (),
    .fwd0_prefetch        (),
    .fwd1_valid           (),
    .fwd1_key             (),
    .fwd1_hash            (),
    .fwd1_handle          (),
    .fwd1_prefetch        (),
    .rsp_valid            (cross_rsp_valid[2]),
    .rsp_pipe             (cross_rsp_pipe[2]),
    .rsp_handle           (cross_rsp_handle[2]),
    .rsp_status           (cross_rsp_status[2]),
    .rsp_queue            (cross_rsp_queue[2]),
    .rsp_credit           (cross_rsp_credit[2]),
    .req_credit           (cross_req_credit[2]),
    .init_done            (cross_init_done[2]),
    .thru_rsp_valid_in    (1'b0),
    .thru_rsp_pipe_in     (1'b0),
    .thru_rsp_handle_in   ('0),
    .thru_rsp_status_in   ('0),
    .thru_rsp_queue_in    ('0),
    .thru_req_credit_in   (1'b0),
    .thru_init_done_in    (1'b0),
    .thru_rsp_valid       (),
    .thru_rsp_pipe        (),
    .thru_rsp_handle      (),
    .thru_rsp_status      (),
    .thru_rsp_queue       (),
    .thru_req_credit      (),
    .thru_init_done       (),
    .thru_rsp_credit_in   (1'b0),
    .thru_rsp_credit      (),
    .fill_valid           (fill_valid),
    .fill_slice           (fill_slice),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .fill_out_valid       (cross_fill_valid[2]),
    .fill_out_slice       (cross_fill_slice[2]),
    .fill_out_last        (cross_fill_last[2]),
    .fill_out_data        (cross_fill_data[2]),
    .fill_credit          (message_credit[5]),
    .thru_fill_credit_in  (cross_fill_credit[2]),
    .thru_fill_credit     (message_credit[4]),
    .fetch_valid          (fetch_valid[5]),
    .fetch_bucket         (fetch_bucket[5]),
    .fetch_entry          (fetch_entry[5]),
    .fetch_credit         (fetch_credit[5]),
    .thru_fetch_valid_in  (cross_fetch_valid[2]),
    .thru_fetch_bucket_in (cross_fetch_bucket[2]),
    .thru_fetch_entry_in  (cross_fetch_entry[2]),
    .thru_fetch_valid     (fetch_valid[4]),
    .thru_fetch_bucket    (fetch_bucket[4]),
    .thru_fetch_entry     (fetch_entry[4]),
    .thru_fetch_credit_in (fetch_credit[4]),
    .thru_fetch_credit    (cross_fetch_credit[2])
  );

  fsc_slice u_slice_6 (
    .clk                  (clk),
    .reset                (slice_reset_q[6]),
    .slice_id             (3'd6),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[41:36]),
    .scan_out             (scan_out[41:36]),
    .req0_valid           (req0_valid),
    .req0_key             (req0_key),
    .req0_hash            (req0_hash),
    .req0_handle          (req0_handle),
    .req0_prefetch        (req0_prefetch),
    .req1_valid           (req1_valid),
    .req1_key             (req1_key),
    .req1_hash            (req1_hash),
    .req1_handle          (req1_handle),
    .req1_prefetch        (req1_prefetch),
    .fwd0_valid           (cross_req0_valid[3]),
    .fwd0_key             (cross_req0_key[3]),
    .fwd0_hash            (cross_req0_hash[3]),
    .fwd0_handle          (cross_req0_handle[3]),
    .fwd0_prefetch        (cross_req0_prefetch[3]),
    .fwd1_valid           (cross_req1_valid[3]),
    .fwd1_key             (cross_req1_key[3]),
    .fwd1_hash            (cross_req1_hash[3]),
    .fwd1_handle          (cross_req1_handle[3]),
    .fwd1_prefetch        (cross_req1_prefetch[3]),
    .rsp_valid            (result_valid[6]),
    .rsp_pipe             (result_pipe[6]),
    .rsp_handle           (result_handle[6]),
    .rsp_status           (result_status[6]),
    .rsp_queue            (result_queue[6]),
    .rsp_credit           (result_credit[6]),
    .req_credit           (queue_credit[6]),
    .init_done            (init_done[6]),
    .thru_rsp_valid_in    (cross_rsp_valid[3]),
    .thru_rsp_pipe_in     (cross_rsp_pipe[3]),
    .thru_rsp_handle_in   (cross_rsp_handle[3]),
    .thru_rsp_status_in   (cross_rsp_status[3]),
    .thru_rsp_queue_in    (cross_rsp_queue[3]),
    .thru_req_credit_in   (cross_req_credit[3]),
    .thru_init_done_in    (cross_init_done[3]),
    .thru_rsp_valid       (result_valid[7]),
    .thru_rsp_pipe        (result_pipe[7]),
    .thru_rsp_handle      (result_handle[7]),
    .thru_rsp_status      (result_status[7]),
    .thru_rsp_queue       (result_queue[7]),
    .thru_req_credit      (queue_credit[7]),
    .thru_init_done       (init_done[7]),
    .thru_rsp_credit_in   (result_credit[7]),
    .thru_rsp_credit      (cross_rsp_credit[3]),
    .fill_valid           (cross_fill_valid[3]),
    .fill_slice           (cross_fill_slice[3]),
    .fill_last            (cross_fill_last[3]),
    .fill_data            (cross_fill_data[3]),
    .fill_out_valid       (),
    .fill_out_slice       (),
    .fill_out_last        (),
    .fill_out_data        (),
    .fill_credit          (cross_fill_credit[3]),
    .thru_fill_credit_in  (1'b0),
    .thru_fill_credit     (),
    .fetch_valid          (cross_fetch_valid[3]),
    .fetch_bucket         (cross_fetch_bucket[3]),
    .fetch_entry          (cross_fetch_entry[3]),
    .fetch_credit         (cross_fetch_credit[3]),
    .thru_fetch_valid_in  (1'b0),
    .thru_fetch_bucket_in ('0),
    .thru_fetch_entry_in  ('0),
    .thru_fetch_valid     (),
    .thru_fetch_bucket    (),
    .thru_fetch_entry     (),
    .thru_fetch_credit_in (1'b0),
    .thru_fetch_credit    ()
  );

  fsc_slice u_slice_7 (
    .clk                  (clk),
    .reset                (slice_reset_q[7]),
    .slice_id             (3'd7),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[47:42]),
    .scan_out             (scan_out[47:42]),
    .req0_valid           (cross_req0_valid[3]),
    .req0_key             (cross_req0_key[3]),
    .req0_hash            (cross_req0_hash[3]),
    .req0_handle          (cross_req0_handle[3]),
    .req0_prefetch        (cross_req0_prefetch[3]),
    .req1_valid           (cross_req1_valid[3]),
    .req1_key             (cross_req1_key[3]),
    .req1_hash            (cross_req1_hash[3]),
    .req1_handle          (cross_req1_handle[3]),
    .req1_prefetch        (cross_req1_prefetch[3]),
    .fwd0_valid           (),
    .fwd0_key             (),
    .fwd0_hash            (),
    .fwd0_handle          (),
    .fwd0_prefetch        (),
    .fwd1_valid           (),
    .fwd1_key             (),
    .fwd1_hash            (),
    .fwd1_handle          (),
    .fwd1_prefetch        (),
    .rsp_valid            (cross_rsp_valid[3]),
    .rsp_pipe             (cross_rsp_pipe[3]),
    .rsp_handle           (cross_rsp_handle[3]),
    .rsp_status           (cross_rsp_status[3]),
    .rsp_queue            (cross_rsp_queue[3]),
    .rsp_credit           (cross_rsp_credit[3]),
    .req_credit           (cross_req_credit[3]),
    .init_done            (cross_init_done[3]),
    .thru_rsp_valid_in    (1'b0),
    .thru_rsp_pipe_in     (1'b0),
    .thru_rsp_handle_in   ('0),
    .thru_rsp_status_in   ('0),
    .thru_rsp_queue_in    ('0),
    .thru_req_credit_in   (1'b0),
    .thru_init_done_in    (1'b0),
    .thru_rsp_valid       (),
    .thru_rsp_pipe        (),
    .thru_rsp_handle      (),
    .thru_rsp_status      (),
    .thru_rsp_queue       (),
    .thru_req_credit      (),
    .thru_init_done       (),
    .thru_rsp_credit_in   (1'b0),
    .thru_rsp_credit      (),
    .fill_valid           (fill_valid),
    .fill_slice           (fill_slice),
    .fill_last            (fill_last),
    .fill_data            (fill_data),
    .fill_out_valid       (cross_fill_valid[3]),
    .fill_out_slice       (cross_fill_slice[3]),
    .fill_out_last        (cross_fill_last[3]),
    .fill_out_data        (cross_fill_data[3]),
    .fill_credit          (message_credit[7]),
    .thru_fill_credit_in  (cross_fill_credit[3]),
    .thru_fill_credit     (message_credit[6]),
    .fetch_valid          (fetch_valid[7]),
    .fetch_bucket         (fetch_bucket[7]),
    .fetch_entry          (fetch_entry[7]),
    .fetch_credit         (fetch_credit[7]),
    .thru_fetch_valid_in  (cross_fetch_valid[3]),
    .thru_fetch_bucket_in (cross_fetch_bucket[3]),
    .thru_fetch_entry_in  (cross_fetch_entry[3]),
    .thru_fetch_valid     (fetch_valid[6]),
    .thru_fetch_bucket    (fetch_bucket[6]),
    .thru_fetch_entry     (fetch_entry[6]),
    .thru_fetch_credit_in (fetch_credit[6]),
    .thru_fetch_credit    (cross_fetch_credit[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
