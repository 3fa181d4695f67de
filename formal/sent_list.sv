// ======================================================================
// sent_list.sv  sent-packet lists never hold two packets
// ======================================================================

// The buffer manager and both segmenters as connected in rse, with every
// other input left free: the extractors' requests, the crossbar's read
// port, the output ready and the reset.
module sent_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] quota,

  input  logic         fwd_adm_req,
  input  logic [2:0]   fwd_adm_queue,
  input  logic [4:0]   fwd_adm_cells,
  input  logic         fwd_next_req,
  input  logic         fwd_ret_valid,
  input  logic [2:0]   fwd_ret_queue,
  input  logic [4:0]   fwd_ret_cells,
  input  logic         fwd_op_valid,
  input  logic [1:0]   fwd_op_kind,
  input  logic [8:0]   fwd_op_cell,
  input  logic [8:0]   fwd_op_next,
  input  logic [6:0]   fwd_op_count,
  input  logic [2:0]   fwd_op_queue,
  input  logic [4:0]   fwd_op_cells,

  input  logic         ret_adm_req,
  input  logic [2:0]   ret_adm_queue,
  input  logic [4:0]   ret_adm_cells,
  input  logic         ret_next_req,
  input  logic         ret_ret_valid,
  input  logic [2:0]   ret_ret_queue,
  input  logic [4:0]   ret_ret_cells,
  input  logic         ret_op_valid,
  input  logic [1:0]   ret_op_kind,
  input  logic [8:0]   ret_op_cell,
  input  logic [8:0]   ret_op_next,
  input  logic [6:0]   ret_op_count,
  input  logic [2:0]   ret_op_queue,
  input  logic [4:0]   ret_op_cells,

  input  logic         fwd_rd_ready,
  input  logic         fwd_rd_data_valid,
  input  logic [63:0]  fwd_rd_data,
  input  logic         ret_rd_ready,
  input  logic         ret_rd_data_valid,
  input  logic [63:0]  ret_rd_data,
  input  logic         radio_out_ready,
  input  logic         bb_ready
);

  // ====================================================================
  // Units under proof
  // ====================================================================

  logic [7:0]   fwd_q_ready;
  logic         fwd_deq_valid;
  logic [2:0]   fwd_deq_queue;
  logic         fwd_deq_ready;
  logic [8:0]   fwd_deq_cell;
  logic         fwd_cell_valid;
  logic [8:0]   fwd_cell_num;
  logic [6:0]   fwd_cell_bytes;
  logic         fwd_cell_last;
  logic         fwd_cell_ready;
  logic         fwd_pkt_done;

  logic [7:0]   ret_q_ready;
  logic         ret_deq_valid;
  logic [2:0]   ret_deq_queue;
  logic         ret_deq_ready;
  logic [8:0]   ret_deq_cell;
  logic         ret_cell_valid;
  logic [8:0]   ret_cell_num;
  logic [6:0]   ret_cell_bytes;
  logic         ret_cell_last;
  logic         ret_cell_ready;
  logic         ret_pkt_done;

  rse_buffer_manager u_buffer_manager (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (),
    .pool_free      (),
    .queue_cells    (),
    .quota          (quota),
    .fwd_adm_req    (fwd_adm_req),
    .fwd_adm_queue  (fwd_adm_queue),
    .fwd_adm_cells  (fwd_adm_cells),
    .fwd_adm_grant  (),
    .fwd_adm_refuse (),
    .fwd_adm_cell   (),
    .fwd_next_req   (fwd_next_req),
    .fwd_next_cell  (),
    .fwd_ret_valid  (fwd_ret_valid),
    .fwd_ret_queue  (fwd_ret_queue),
    .fwd_ret_cells  (fwd_ret_cells),
    .fwd_op_valid   (fwd_op_valid),
    .fwd_op_ready   (),
    .fwd_op_kind    (fwd_op_kind),
    .fwd_op_cell    (fwd_op_cell),
    .fwd_op_next    (fwd_op_next),
    .fwd_op_count   (fwd_op_count),
    .fwd_op_queue   (fwd_op_queue),
    .fwd_op_cells   (fwd_op_cells),
    .ret_adm_req    (ret_adm_req),
    .ret_adm_queue  (ret_adm_queue),
    .ret_adm_cells  (ret_adm_cells),
    .ret_adm_grant  (),
    .ret_adm_refuse (),
    .ret_adm_cell   (),
    .ret_next_req   (ret_next_req),
    .ret_next_cell  (),
    .ret_ret_valid  (ret_ret_valid),
    .ret_ret_queue  (ret_ret_queue),
    .ret_ret_cells  (ret_ret_cells),
    .ret_op_valid   (ret_op_valid),
    .ret_op_ready   (),
    .ret_op_kind    (ret_op_kind),
    .ret_op_cell    (ret_op_cell),
    .ret_op_next    (ret_op_next),
    .ret_op_count   (ret_op_count),
    .ret_op_queue   (ret_op_queue),
    .ret_op_cells   (ret_op_cells),
    .fwd_q_ready    (fwd_q_ready),
    .fwd_deq_valid  (fwd_deq_valid),
    .fwd_deq_queue  (fwd_deq_queue),
    .fwd_deq_ready  (fwd_deq_ready),
    .fwd_deq_cell   (fwd_deq_cell),
    .fwd_cell_valid (fwd_cell_valid),
    .fwd_cell_num   (fwd_cell_num),
    .fwd_cell_bytes (fwd_cell_bytes),
    .fwd_cell_last  (fwd_cell_last),
    .fwd_cell_ready (fwd_cell_ready),
    .fwd_pkt_done   (fwd_pkt_done),
    .ret_q_ready    (ret_q_ready),
    .ret_deq_valid  (ret_deq_valid),
    .ret_deq_queue  (ret_deq_queue),
    .ret_deq_ready  (ret_deq_ready),
    .ret_deq_cell   (ret_deq_cell),
    .ret_cell_valid (ret_cell_valid),
    .ret_cell_num   (ret_cell_num),
    .ret_cell_bytes (ret_cell_bytes),
    .ret_cell_last  (ret_cell_last),
    .ret_cell_ready (ret_cell_ready),
    .ret_pkt_done   (ret_pkt_done)
  );

  rse_segmenter #(
    .W             (32)
  ) u_radio_segmenter (
    .clk           (clk),
    .rst_n         (rst_n),
    .q_ready       (fwd_q_ready),
    .deq_valid     (fwd_deq_valid),
    .deq_queue     (fwd_deq_queue),
    .deq_ready     (fwd_deq_ready),
    .deq_cell      (fwd_deq_cell),
    .cell_valid    (fwd_cell_valid),
    .cell_num      (fwd_cell_num),
    .cell_bytes    (fwd_cell_bytes),
    .cell_last     (fwd_cell_last),
    .cell_ready    (fwd_cell_ready),
    .pkt_done      (fwd_pkt_done),
    .rd_valid      (),
    .rd_cell       (),
    .rd_word       (),
    .rd_ready      (fwd_rd_ready),
    .rd_data_valid (fwd_rd_data_valid),
    .rd_data       (fwd_rd_data),
    .out_valid     (),
    .out_ready     (radio_out_ready),
    .out_data      (),
    .out_last      (),
    .out_start     (),
    .out_bytes     (),
    .ev_pkts_out   (),
    .ev_frames_out ()
  );

  rse_segmenter #(
    .W             (64)
  ) u_bb_segmenter (
    .clk           (clk),
    .rst_n         (rst_n),
    .q_ready       (ret_q_ready),
    .deq_valid     (ret_deq_valid),
    .deq_queue     (ret_deq_queue),
    .deq_ready     (ret_deq_ready),
    .deq_cell      (ret_deq_cell),
    .cell_valid    (ret_cell_valid),
    .cell_num      (ret_cell_num),
    .cell_bytes    (ret_cell_bytes),
    .cell_last     (ret_cell_last),
    .cell_ready    (ret_cell_ready),
    .pkt_done      (ret_pkt_done),
    .rd_valid      (),
    .rd_cell       (),
    .rd_word       (),
    .rd_ready      (ret_rd_ready),
    .rd_data_valid (ret_rd_data_valid),
    .rd_data       (ret_rd_data),
    .out_valid     (),
    .out_ready     (bb_ready),
    .out_data      (),
    .out_last      (),
    .out_start     (),
    .out_bytes     (),
    .ev_pkts_out   (),
    .ev_frames_out ()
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
  // Second entry never written
  // ====================================================================

  // A push writes entry sent_count - sent_pop. Entry 1 of a side is
  // written only when a packet's last cell is taken while the packet
  // before it still waits for its free.
  logic second_write [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      second_write[s] = u_buffer_manager.sent_push[s]
                      & (u_buffer_manager.sent_count[s] - 2'(u_buffer_manager.sent_pop[s]) == 2'd1);
    end
  end

  always_comb begin
    assert (!second_write[0]);
    assert (!second_write[1]);
  end

endmodule
