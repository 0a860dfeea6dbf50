// ----------------------------------------------------------------------
// check_four_state_tb.sv
// Idle top after reset, outputs checked for X and Z
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module check_four_state_tb;
  import fsc_pkg::*;

  localparam int CORE_PERIOD  = 889;
  localparam int APB_PERIOD   = 10000;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES  = 400;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // Idle inputs
  logic                   lk0_req_valid = 1'b0;
  logic [KEY_BITS-1:0]    lk0_req_key = '0;
  logic [HASH_BITS-1:0]   lk0_req_hash = '0;
  logic [HANDLE_BITS-1:0] lk0_req_handle = '0;
  logic                   lk0_req_prefetch = 1'b0;
  logic                   lk1_req_valid = 1'b0;
  logic [KEY_BITS-1:0]    lk1_req_key = '0;
  logic [HASH_BITS-1:0]   lk1_req_hash = '0;
  logic [HANDLE_BITS-1:0] lk1_req_handle = '0;
  logic                   lk1_req_prefetch = 1'b0;
  logic                   host_fetch_ready = 1'b1;
  logic                   host_fill_valid = 1'b0;
  logic [BEAT_BITS-1:0]   host_fill_data = '0;
  logic                   host_fill_last = 1'b0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  wire                    lk0_req_ready;
  wire                    lk0_rsp_valid;
  wire [HANDLE_BITS-1:0]  lk0_rsp_handle;
  wire [1:0]              lk0_rsp_status;
  wire [QUEUE_BITS-1:0]   lk0_rsp_queue;
  wire                    lk1_req_ready;
  wire                    lk1_rsp_valid;
  wire [HANDLE_BITS-1:0]  lk1_rsp_handle;
  wire [1:0]              lk1_rsp_status;
  wire [QUEUE_BITS-1:0]   lk1_rsp_queue;
  wire                    host_fetch_valid;
  wire [FETCH_BITS-1:0]   host_fetch_data;
  wire                    host_fill_ready;
  wire [31:0]             apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire [SCAN_CHAINS-1:0]  scan_out;

  fsc_top dut (.*);

  // ----------------------------------------------------------------------
  // Reset of both domains
  // ----------------------------------------------------------------------

  logic released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Core outputs, at every clk edge after the release
  // ----------------------------------------------------------------------

  int core_samples = 0;
  int apb_samples = 0;
  int faults = 0;
  int ready_cycle = -1;

  task automatic expect_known(input string name, input logic [511:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (faults < 20)
          $display("FOUR_STATE unknown %s[%0d] = %b at %0t ps", name, bit_index, value[bit_index], $time);
        faults++;
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      core_samples++;
      expect_known("lk0_req_ready", lk0_req_ready, 1);
      expect_known("lk1_req_ready", lk1_req_ready, 1);
      expect_known("lk0_rsp_valid", lk0_rsp_valid, 1);
      expect_known("lk1_rsp_valid", lk1_rsp_valid, 1);
      expect_known("host_fetch_valid", host_fetch_valid, 1);
      expect_known("host_fill_ready", host_fill_ready, 1);

      // Data only where its valid is high
      if (lk0_rsp_valid === 1'b1) begin
        expect_known("lk0_rsp_handle", lk0_rsp_handle, HANDLE_BITS);
        expect_known("lk0_rsp_status", lk0_rsp_status, 2);
        expect_known("lk0_rsp_queue", lk0_rsp_queue, QUEUE_BITS);
      end
      if (lk1_rsp_valid === 1'b1) begin
        expect_known("lk1_rsp_handle", lk1_rsp_handle, HANDLE_BITS);
        expect_known("lk1_rsp_status", lk1_rsp_status, 2);
        expect_known("lk1_rsp_queue", lk1_rsp_queue, QUEUE_BITS);
      end
      if (host_fetch_valid === 1'b1)
        expect_known("host_fetch_data", host_fetch_data, FETCH_BITS);

      if (ready_cycle < 0 && lk0_req_ready === 1'b1 && lk1_req_ready === 1'b1 &&
          host_fill_ready === 1'b1)
        ready_cycle = core_samples;
    end
  end

  // ----------------------------------------------------------------------
  // APB outputs, at every pclk edge after the release
  // ----------------------------------------------------------------------

  always @(posedge pclk) begin
    if (released) begin
      apb_samples++;
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      if (apb_psel && apb_penable && apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata, 32);
    end
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------

  initial begin
    wait (released);
    repeat (IDLE_CYCLES) @(posedge clk);
    #1;
    $display("FOUR_STATE samples core %0d apb %0d faults %0d ready_cycle %0d",
             core_samples, apb_samples, faults, ready_cycle);
    $finish;
  end

endmodule
