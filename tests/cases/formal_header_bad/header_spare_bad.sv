// ======================================================================
// header_spare_bad.sv  spare flag claimed clear at every header
// ======================================================================

// The forward extractor as instantiated in rse, with every input free:
// the parser's frame stream, the buffer manager's answers, the crossbar's
// ready and completions, and the reset.
module header_spare_bad (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         f_start,
  input  logic [5:0]   f_vc,
  input  logic [15:0]  f_seq,
  input  logic [10:0]  f_fhp,
  input  logic         f_valid,
  input  logic [63:0]  f_data,
  input  logic         f_last,
  input  logic         f_end,
  input  logic [1:0]   f_err,

  input  logic         adm_grant,
  input  logic [1:0]   adm_refuse,
  input  logic [8:0]   adm_cell,
  input  logic [8:0]   next_cell,
  input  logic         op_ready,
  input  logic         wr_ready,
  input  logic [1:0]   wr_done
);

  // ====================================================================
  // Unit under proof
  // ====================================================================

  rse_extractor #(
    .W              (64),
    .NUM_CTX        (4),
    .SLOTS          (2)
  ) u_fwd_extractor (
    .clk            (clk),
    .rst_n          (rst_n),
    .f_start        (f_start),
    .f_vc           (f_vc),
    .f_seq          (f_seq),
    .f_fhp          (f_fhp),
    .f_valid        (f_valid),
    .f_data         (f_data),
    .f_last         (f_last),
    .f_end          (f_end),
    .f_err          (f_err),
    .adm_req        (),
    .adm_queue      (),
    .adm_cells      (),
    .adm_grant      (adm_grant),
    .adm_refuse     (adm_refuse),
    .adm_cell       (adm_cell),
    .next_req       (),
    .next_cell      (next_cell),
    .ret_valid      (),
    .ret_queue      (),
    .ret_cells      (),
    .op_valid       (),
    .op_ready       (op_ready),
    .op_kind        (),
    .op_cell        (),
    .op_next        (),
    .op_count       (),
    .op_queue       (),
    .op_cells       (),
    .wr_valid       (),
    .wr_cell        (),
    .wr_word        (),
    .wr_data        (),
    .wr_ready       (wr_ready),
    .wr_done        (wr_done),
    .ev_frames_ok   (),
    .ev_frames_crc  (),
    .ev_frames_dup  (),
    .ev_frames_bad  (),
    .ev_frames_gap  (),
    .ev_pkts_in     (),
    .ev_drop_pool   (),
    .ev_drop_quota  (),
    .ev_drop_alloc  (),
    .ev_drop_length ()
  );

  // ====================================================================
  // Start from reset
  // ====================================================================

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // ====================================================================
  // Spare flag at an admission
  // ====================================================================

  // Too strong: a header that begins in the word takes over a context
  // whose spare flag may still be set, so the proof must find a
  // counterexample.
  logic admit_spare;

  assign admit_spare = u_fwd_extractor.s3_x_header & u_fwd_extractor.cur_fetched.spare_valid;

  always_comb begin
    assert (!admit_spare);
  end

endmodule
