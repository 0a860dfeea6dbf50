// ----------------------------------------------------------------------
// fsc_apb_bridge.sv
// APB3 slave with a level handshake to the core
// ----------------------------------------------------------------------

module fsc_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_reset,

  // APB3
  input  logic        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  // Byte address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the core domain
  output logic        request,
  output logic [11:2] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [11:2] address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic        acknowledge_sync;
  logic        idle;
  logic        start;
  logic        refuse;
  logic        issue;
  logic        finish;
  logic        respond;
  logic        failed;

  // Acknowledge into pclk. A core reset clears it, since the core's copy is
  // low then.
  fsc_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (core_reset),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  // The bridge leaves reset two pclk edges after presetn rises, so a
  // transfer is taken in either phase. A master keeps psel low in reset.
  assign idle    = !request_q && !pready_q;
  assign start   = idle && apb_psel;
  assign refuse  = start && core_reset;
  assign issue   = start && !core_reset && !acknowledge_sync;
  assign finish  = request_q && (acknowledge_sync || core_reset);
  assign respond = refuse || finish;
  assign failed  = core_reset || error;

  always_ff @(posedge pclk) begin
    if (reset) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      request_q <= issue || (request_q && !finish);
      pready_q  <= respond;
      pslverr_q <= respond && failed;
    end
  end

  // Read data is taken only with an acknowledge and no error
  always_ff @(posedge pclk) begin
    prdata_q <= (finish && !failed) ? read_data : '0;
  end

  // Held while the request is high
  always_ff @(posedge pclk) begin
    if (issue) begin
      address_q    <= apb_paddr[11:2];
      write_q      <= apb_pwrite;
      write_data_q <= apb_pwdata;
    end
  end

  // A core reset that falls after the response was registered still turns
  // it into an error with zero data, since the core's answer is void
  assign apb_prdata  = core_reset ? '0 : prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q || (pready_q && core_reset);
  assign request     = request_q;
  assign address     = address_q;
  assign write       = write_q;
  assign write_data  = write_data_q;

endmodule
