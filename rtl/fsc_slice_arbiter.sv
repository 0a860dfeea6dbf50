// ----------------------------------------------------------------------
// fsc_slice_arbiter.sv
// S1 arbitration into the tag macro port
// ----------------------------------------------------------------------

module fsc_slice_arbiter
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // S0 requests
  input  logic                                mine0,
  input  logic [KEY_BITS-1:0]                 key0,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     hash0,
  input  logic [HANDLE_BITS-1:0]              handle0,
  input  logic                                prefetch0,
  input  logic                                mine1,
  input  logic [KEY_BITS-1:0]                 key1,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     hash1,
  input  logic [HANDLE_BITS-1:0]              handle1,
  input  logic                                prefetch1,

  // Queue head and moves
  input  logic                                head_valid,
  input  logic [KEY_BITS-1:0]                 head_key,
  input  logic [HASH_BITS-1:HASH_SET_LSB]     head_hash,
  input  logic [HANDLE_BITS-1:0]              head_handle,
  input  logic                                head_prefetch,
  input  logic                                head_pipe,
  output logic                                take_head,
  output logic                                take_bypass0,
  output logic                                take_bypass1,

  // Other users of the slot
  input  logic                                hold,
  input  logic                                sweeping,
  input  logic [$clog2(SETS)-1:0]             sweep_set,
  input  logic                                writer_request,
  input  logic                                writer_busy,
  input  logic [$clog2(SETS)-1:0]             writer_set,
  input  logic                                writer_tag_write,
  input  logic [WAYS-1:0][TAG_BITS-1:0]       writer_tag_data,
  output logic                                writer_grant,

  // Set state changes from the writer
  input  logic                                block,
  input  logic                                unblock,
  input  logic                                tie_write,
  input  logic                                tie_value,

  // Credits
  input  logic                                rsp_credit,
  output logic                                req_credit,

  // Tag macros
  output logic                                tag_enable,
  output logic                                tag_write,
  output logic [$clog2(SETS)-1:0]             tag_address,
  output logic [WAYS-1:0][TAG_BITS-1:0]       tag_write_data,

  // Lookup into S2
  output logic                                issue,
  output logic                                load,
  output logic [KEY_BITS-1:0]                 issue_key,
  output logic [HASH_BITS-1:HASH_SET_LSB]     issue_hash,
  output logic [HANDLE_BITS-1:0]              issue_handle,
  output logic                                issue_prefetch,
  output logic                                issue_pipe,
  output logic                                issue_tied
);

  localparam int SET_BITS    = $clog2(SETS);
  localparam int CREDIT_BITS = $clog2(RESULT_BUFFER + 1);

  logic [SETS-1:0]         blocked;
  logic [SETS-1:0]         tied;
  logic [SETS-1:0]         writer_set_mask;
  logic [CREDIT_BITS-1:0]  credit_count;
  logic [CREDIT_BITS-1:0]  credit_count_next;
  logic                    credit_available;

  logic [SET_BITS-1:0]     head_set;
  logic [SET_BITS-1:0]     set0;
  logic [SET_BITS-1:0]     set1;
  logic                    candidate_valid;
  logic                    candidate_blocked;
  logic                    open;

  // Candidate
  // The queue head goes first. An empty queue lets pipe 0, then pipe 1,
  // through in the cycle after S0. The blocked and tie bits are indexed
  // for all three sources in parallel and selected afterwards.
  assign head_set = head_hash[HASH_SET_LSB +: SET_BITS];
  assign set0     = hash0[HASH_SET_LSB +: SET_BITS];
  assign set1     = hash1[HASH_SET_LSB +: SET_BITS];

  assign candidate_valid = head_valid || mine0 || mine1;

  always_comb begin
    if (head_valid) begin
      issue_key         = head_key;
      issue_hash        = head_hash;
      issue_handle      = head_handle;
      issue_prefetch    = head_prefetch;
      issue_pipe        = head_pipe;
      issue_tied        = tied[head_set];
      candidate_blocked = blocked[head_set];
    end else if (mine0) begin
      issue_key         = key0;
      issue_hash        = hash0;
      issue_handle      = handle0;
      issue_prefetch    = prefetch0;
      issue_pipe        = 1'b0;
      issue_tied        = tied[set0];
      candidate_blocked = blocked[set0];
    end else begin
      issue_key         = key1;
      issue_hash        = hash1;
      issue_handle      = handle1;
      issue_prefetch    = prefetch1;
      issue_pipe        = 1'b1;
      issue_tied        = tied[set1];
      candidate_blocked = blocked[set1];
    end
  end

  // Grant
  // The writer outranks lookups but waits for the slots of a tied lookup.
  assign open         = !hold && !writer_request && !writer_busy && !sweeping;
  assign writer_grant = writer_request && !hold;
  assign load         = candidate_valid && open;
  assign issue        = load && !candidate_blocked && (issue_prefetch || credit_available);

  assign take_head    = issue && head_valid;
  assign take_bypass0 = issue && !head_valid && mine0;
  assign take_bypass1 = issue && !head_valid && !mine0;

  // Tag port
  always_comb begin
    if (sweeping) begin
      tag_address = sweep_set;
    end else if (writer_request || writer_busy) begin
      tag_address = writer_set;
    end else begin
      tag_address = issue_hash[HASH_SET_LSB +: SET_BITS];
    end
  end

  assign tag_enable     = sweeping || writer_grant || writer_tag_write || issue;
  assign tag_write      = sweeping || writer_tag_write;
  assign tag_write_data = sweeping ? '0 : writer_tag_data;

  // Blocked sets and tie flags
  assign writer_set_mask = SETS'(1) << writer_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= '0;
      tied    <= '0;
    end else begin
      if (block) begin
        blocked <= blocked | writer_set_mask;
      end else if (unblock) begin
        blocked <= blocked & ~writer_set_mask;
      end
      if (tie_write) begin
        tied[writer_set] <= tie_value;
      end
    end
  end

  // Result credits
  // A lookup that is not a prefetch takes a credit as it enters S2.
  assign credit_count_next = credit_count
                           - CREDIT_BITS'(issue && !issue_prefetch)
                           + CREDIT_BITS'(rsp_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count     <= CREDIT_BITS'(RESULT_BUFFER);
      credit_available <= 1'b1;
      req_credit       <= 1'b0;
    end else begin
      credit_count     <= credit_count_next;
      credit_available <= (credit_count_next != '0);
      req_credit       <= issue;
    end
  end

endmodule
