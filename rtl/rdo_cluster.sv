// Cluster top with eight lanes, the spine logic and the lane boundary registers.
module rdo_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  output logic        cost_valid,
  input  logic        cost_ready,
  output logic [31:0] cost_data,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic cfg_side_rst_n;
  logic cfg_rst_n_core;

  rdo_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rdo_reset_sync u_rst_sync_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_side_rst_n)
  );

  rdo_reset_sync u_rst_sync_cfg_core (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_core)
  );

  // REGISTER PORT
  logic [5:0]  qp;
  logic [23:0] lambda;
  logic [6:1]  cand_mask;
  logic        intake_close;
  logic        drained;
  logic        closed;
  logic        empty;
  logic        load_valid_next;
  logic [10:0] load_addr_next;
  logic [31:0] load_data_next;

  // SATURATED COST RECORDS
  logic cost_saturated;

  assign cost_saturated = cost_valid && cost_ready && cost_data[28:0] == 29'h1FFF_FFFF;

  rdo_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_side_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_rst_n_core  (cfg_rst_n_core),
    .qp              (qp),
    .lambda          (lambda),
    .cand_mask       (cand_mask),
    .intake_close    (intake_close),
    .drained         (drained),
    .closed          (closed),
    .empty           (empty),
    .cost_saturated  (cost_saturated),
    .load_valid_next (load_valid_next),
    .load_addr_next  (load_addr_next),
    .load_data_next  (load_data_next)
  );

  // INTAKE
  logic        hdr_slot;
  logic        hdr_full;
  logic        hdr_size;
  logic [1:0]  hdr_set;
  logic        hdr_transpose;
  logic [5:0]  hdr_qp;
  logic [23:0] hdr_lambda;
  logic [6:0]  hdr_mask;
  logic        rd_slot;
  logic [3:0]  rd_beat;
  logic [43:0] rd_data;
  logic        release_valid;
  logic        release_slot;
  logic        intake_empty;

  rdo_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .qp            (qp),
    .lambda        (lambda),
    .cand_mask     (cand_mask),
    .close         (intake_close),
    .hdr_slot      (hdr_slot),
    .hdr_full      (hdr_full),
    .hdr_size      (hdr_size),
    .hdr_set       (hdr_set),
    .hdr_transpose (hdr_transpose),
    .hdr_qp        (hdr_qp),
    .hdr_lambda    (hdr_lambda),
    .hdr_mask      (hdr_mask),
    .rd_slot       (rd_slot),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .empty         (intake_empty),
    .closed        (closed)
  );

  // DISPATCH
  logic        sb_free;
  logic [2:0]  sb_tag;
  logic        sb_alloc;
  logic [6:0]  sb_mask;
  logic        sb_size;
  logic [7:0]  job_ready_q;
  logic [7:0]  job_valid_next;
  logic [43:0] job_data_next;
  logic        dispatch_idle;

  rdo_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hdr_slot       (hdr_slot),
    .hdr_full       (hdr_full),
    .hdr_size       (hdr_size),
    .hdr_set        (hdr_set),
    .hdr_transpose  (hdr_transpose),
    .hdr_qp         (hdr_qp),
    .hdr_lambda     (hdr_lambda),
    .hdr_mask       (hdr_mask),
    .rd_slot        (rd_slot),
    .rd_beat        (rd_beat),
    .rd_data        (rd_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .sb_free        (sb_free),
    .sb_tag         (sb_tag),
    .sb_alloc       (sb_alloc),
    .sb_mask        (sb_mask),
    .sb_size        (sb_size),
    .job_ready      (job_ready_q),
    .job_valid_next (job_valid_next),
    .job_data_next  (job_data_next),
    .idle           (dispatch_idle)
  );

  // SCOREBOARD
  logic [7:0]   rpt_held;
  logic [343:0] rpt_held_data;
  logic [7:0]   rpt_grant;
  logic         head_ready;
  logic         head_size;
  logic [6:0]   head_mask;
  logic [2:0]   head_winner;
  logic [32:0]  head_cost;
  logic [41:0]  head_place;
  logic         head_done;
  logic         sb_reported;
  logic         sb_empty;

  rdo_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .alloc       (sb_alloc),
    .alloc_mask  (sb_mask),
    .alloc_size  (sb_size),
    .free        (sb_free),
    .tag         (sb_tag),
    .rpt_valid   (rpt_held),
    .rpt_data    (rpt_held_data),
    .rpt_grant   (rpt_grant),
    .head_ready  (head_ready),
    .head_size   (head_size),
    .head_mask   (head_mask),
    .head_winner (head_winner),
    .head_cost   (head_cost),
    .head_place  (head_place),
    .head_done   (head_done),
    .reported    (sb_reported),
    .empty       (sb_empty)
  );

  // COLLECT
  logic [7:0]   fetch_ready_q;
  logic [7:0]   fetch_valid_next;
  logic [2:0]   fetch_slot_next;
  logic         fetch_keep_next;
  logic [7:0]   out_valid_q;
  logic [511:0] out_data_q;
  logic [7:0]   out_last_q;
  logic         collect_empty;

  rdo_collect u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_ready       (head_ready),
    .head_size        (head_size),
    .head_mask        (head_mask),
    .head_winner      (head_winner),
    .head_cost        (head_cost),
    .head_place       (head_place),
    .head_done        (head_done),
    .fetch_ready      (fetch_ready_q),
    .fetch_valid_next (fetch_valid_next),
    .fetch_slot_next  (fetch_slot_next),
    .fetch_keep_next  (fetch_keep_next),
    .out_valid        (out_valid_q),
    .out_data         (out_data_q),
    .out_last         (out_last_q),
    .lvl_valid        (lvl_valid),
    .lvl_ready        (lvl_ready),
    .lvl_data         (lvl_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .cost_valid       (cost_valid),
    .cost_ready       (cost_ready),
    .cost_data        (cost_data),
    .empty            (collect_empty)
  );

  // DRAIN STATUS
  logic [7:0] idle_q;

  assign drained = intake_empty && dispatch_idle && sb_reported && idle_q == 8'hFF;
  assign empty   = sb_empty && collect_empty;

  // COLUMN BOUNDARY REGISTERS
  // Each column keeps its own copy of the broadcast buses, so the layout
  // can clock a column's registers from that column's clock tap. Job bits
  // [63:44] are always zero and are tied off at the lane pins.
  logic [43:0] job_data_q   [4];
  logic [2:0]  fetch_slot_q [4];
  logic [3:0]  fetch_keep_q;
  logic [3:0]  load_valid_q;
  logic [10:0] load_addr_q  [4];
  logic [31:0] load_data_q  [4];
  logic [3:0]  lane_run_q;     // lane reset and out_ready

  for (genvar column = 0; column < 4; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        load_valid_q[column] <= 1'b0;
      end else begin
        load_valid_q[column] <= load_valid_next;
      end
    end

    // Copy the core reset without a reset branch. In an else branch it was set
    // while the core reset was still unknown at power-up, and a four-state
    // simulation released the lanes two cycles before the reset arrived.
    always_ff @(posedge clk) begin
      lane_run_q[column] <= core_rst_n;
    end

    always_ff @(posedge clk) begin
      job_data_q[column]   <= job_data_next;
      fetch_slot_q[column] <= fetch_slot_next;
      fetch_keep_q[column] <= fetch_keep_next;
      load_addr_q[column]  <= load_addr_next;
      load_data_q[column]  <= load_data_next;
    end
  end

  // LANE BOUNDARY REGISTERS
  // Reports wait in rpt_held until the arbiter takes them. rpt_ready is
  // raised for one cycle at a time, and only when the held report is gone
  // and no report granted by the last three ready cycles can still arrive.
  logic [7:0]  job_valid_q;
  logic [7:0]  job_ready_pin;
  logic [7:0]  rpt_ready_q;
  logic [7:0]  rpt_ready_1;
  logic [7:0]  rpt_ready_2;
  logic [7:0]  rpt_valid_pin;
  logic [42:0] rpt_data_pin [8];
  logic [7:0]  fetch_valid_q;
  logic [7:0]  fetch_ready_pin;
  logic [7:0]  out_valid_pin;
  logic [63:0] out_data_pin [8];
  logic [7:0]  out_last_pin;
  logic [7:0]  idle_pin;

  for (genvar lane = 0; lane < 8; lane++) begin : g_boundary
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        job_valid_q[lane]   <= 1'b0;
        job_ready_q[lane]   <= 1'b0;
        rpt_ready_q[lane]   <= 1'b0;
        rpt_ready_1[lane]   <= 1'b0;
        rpt_ready_2[lane]   <= 1'b0;
        rpt_held[lane]      <= 1'b0;
        fetch_valid_q[lane] <= 1'b0;
        fetch_ready_q[lane] <= 1'b0;
        out_valid_q[lane]   <= 1'b0;
        idle_q[lane]        <= 1'b1;
      end else begin
        job_valid_q[lane]   <= job_valid_next[lane];
        job_ready_q[lane]   <= job_ready_pin[lane];
        rpt_ready_q[lane]   <= !rpt_held[lane] && !rpt_ready_q[lane] && !rpt_ready_1[lane] && !rpt_ready_2[lane];
        rpt_ready_1[lane]   <= rpt_ready_q[lane];
        rpt_ready_2[lane]   <= rpt_ready_1[lane];
        rpt_held[lane]      <= rpt_valid_pin[lane] || (rpt_held[lane] && !rpt_grant[lane]);
        fetch_valid_q[lane] <= fetch_valid_next[lane];
        fetch_ready_q[lane] <= fetch_ready_pin[lane];
        out_valid_q[lane]   <= out_valid_pin[lane];
        idle_q[lane]        <= idle_pin[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rpt_valid_pin[lane]) begin
        rpt_held_data[43*lane +: 43] <= rpt_data_pin[lane];
      end
      out_data_q[64*lane +: 64] <= out_data_pin[lane];
      out_last_q[lane]          <= out_last_pin[lane];
    end

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (!(rpt_valid_pin[lane] && rpt_held[lane] && !rpt_grant[lane]));
      end
    end
  end

  // LANES
  // Column c holds lane c in the upper row and lane c+4 in the lower row.
  // Each column's scan chains run through its upper lane, then its lower.
  logic [3:0] lane_scan_out [8];

  rdo_lane u_lane_0 (
    .clk         (clk),
    .rst_n       (lane_run_q[0]),
    .job_valid   (job_valid_q[0]),
    .job_ready   (job_ready_pin[0]),
    .job_data    ({20'd0, job_data_q[0]}),
    .load_valid  (load_valid_q[0]),
    .load_addr   (load_addr_q[0]),
    .load_data   (load_data_q[0]),
    .rpt_valid   (rpt_valid_pin[0]),
    .rpt_ready   (rpt_ready_q[0]),
    .rpt_data    (rpt_data_pin[0]),
    .fetch_valid (fetch_valid_q[0]),
    .fetch_ready (fetch_ready_pin[0]),
    .fetch_slot  (fetch_slot_q[0]),
    .fetch_keep  (fetch_keep_q[0]),
    .out_valid   (out_valid_pin[0]),
    .out_ready   (lane_run_q[0]),
    .out_data    (out_data_pin[0]),
    .out_last    (out_last_pin[0]),
    .idle        (idle_pin[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (lane_scan_out[0])
  );

  rdo_lane u_lane_1 (
    .clk         (clk),
    .rst_n       (lane_run_q[1]),
    .job_valid   (job_valid_q[1]),
    .job_ready   (job_ready_pin[1]),
    .job_data    ({20'd0, job_data_q[1]}),
    .load_valid  (load_valid_q[1]),
    .load_addr   (load_addr_q[1]),
    .load_data   (load_data_q[1]),
    .rpt_valid   (rpt_valid_pin[1]),
    .rpt_ready   (rpt_ready_q[1]),
    .rpt_data    (rpt_data_pin[1]),
    .fetch_valid (fetch_valid_q[1]),
    .fetch_ready (fetch_ready_pin[1]),
    .fetch_slot  (fetch_slot_q[1]),
    .fetch_keep  (fetch_keep_q[1]),
    .out_valid   (out_valid_pin[1]),
    .out_ready   (lane_run_q[1]),
    .out_data    (out_data_pin[1]),
    .out_last    (out_last_pin[1]),
    .idle        (idle_pin[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (lane_scan_out[1])
  );

  rdo_lane u_lane_2 (
    .clk         (clk),
    .rst_n       (lane_run_q[2]),
    .job_valid   (job_valid_q[2]),
    .job_ready   (job_ready_pin[2]),
    .job_data    ({20'd0, job_data_q[2]}),
    .load_valid  (load_valid_q[2]),
    .load_addr   (load_addr_q[2]),
    .load_data   (load_data_q[2]),
    .rpt_valid   (rpt_valid_pin[2]),
    .rpt_ready   (rpt_ready_q[2]),
    .rpt_data    (rpt_data_pin[2]),
    .fetch_valid (fetch_valid_q[2]),
    .fetch_ready (fetch_ready_pin[2]),
    .fetch_slot  (fetch_slot_q[2]),
    .fetch_keep  (fetch_keep_q[2]),
    .out_valid   (out_valid_pin[2]),
    .out_ready   (lane_run_q[2]),
    .out_data    (out_data_pin[2]),
    .out_last    (out_last_pin[2]),
    .idle        (idle_pin[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (lane_scan_out[2])
  );

  rdo_lane u_lane_3 (
    .clk         (clk),
    .rst_n       (lane_run_q[3]),
    .job_valid   (job_valid_q[3]),
    .job_ready   (job_ready_pin[3]),
    .job_data    ({20'd0, job_data_q[3]}),
    .load_valid  (load_valid_q[3]),
    .load_addr   (load_addr_q[3]),
    .load_data   (load_data_q[3]),
    .rpt_valid   (rpt_valid_pin[3]),
    .rpt_ready   (rpt_ready_q[3]),
    .rpt_data    (rpt_data_pin[3]),
    .fetch_valid (fetch_valid_q[3]),
    .fetch_ready (fetch_ready_pin[3]),
    .fetch_slot  (fetch_slot_q[3]),
    .fetch_keep  (fetch_keep_q[3]),
    .out_valid   (out_valid_pin[3]),
    .out_ready   (lane_run_q[3]),
    .out_data    (out_data_pin[3]),
    .out_last    (out_last_pin[3]),
    .idle        (idle_pin[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (lane_scan_out[3])
  );

  rdo_lane u_lane_4 (
    .clk         (clk),
    .rst_n       (lane_run_q[0]),
    .job_valid   (job_valid_q[4]),
    .job_ready   (job_ready_pin[4]),
    .job_data    ({20'd0, job_data_q[0]}),
    .load_valid  (load_valid_q[0]),
    .load_addr   (load_addr_q[0]),
    .load_data   (load_data_q[0]),
    .rpt_valid   (rpt_valid_pin[4]),
    .rpt_ready   (rpt_ready_q[4]),
    .rpt_data    (rpt_data_pin[4]),
    .fetch_valid (fetch_valid_q[4]),
    .fetch_ready (fetch_ready_pin[4]),
    .fetch_slot  (fetch_slot_q[0]),
    .fetch_keep  (fetch_keep_q[0]),
    .out_valid   (out_valid_pin[4]),
    .out_ready   (lane_run_q[0]),
    .out_data    (out_data_pin[4]),
    .out_last    (out_last_pin[4]),
    .idle        (idle_pin[4]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[0]),
    .scan_out    (lane_scan_out[4])
  );

  rdo_lane u_lane_5 (
    .clk         (clk),
    .rst_n       (lane_run_q[1]),
    .job_valid   (job_valid_q[5]),
    .job_ready   (job_ready_pin[5]),
    .job_data    ({20'd0, job_data_q[1]}),
    .load_valid  (load_valid_q[1]),
    .load_addr   (load_addr_q[1]),
    .load_data   (load_data_q[1]),
    .rpt_valid   (rpt_valid_pin[5]),
    .rpt_ready   (rpt_ready_q[5]),
    .rpt_data    (rpt_data_pin[5]),
    .fetch_valid (fetch_valid_q[5]),
    .fetch_ready (fetch_ready_pin[5]),
    .fetch_slot  (fetch_slot_q[1]),
    .fetch_keep  (fetch_keep_q[1]),
    .out_valid   (out_valid_pin[5]),
    .out_ready   (lane_run_q[1]),
    .out_data    (out_data_pin[5]),
    .out_last    (out_last_pin[5]),
    .idle        (idle_pin[5]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[1]),
    .scan_out    (lane_scan_out[5])
  );

  rdo_lane u_lane_6 (
    .clk         (clk),
    .rst_n       (lane_run_q[2]),
    .job_valid   (job_valid_q[6]),
    .job_ready   (job_ready_pin[6]),
    .job_data    ({20'd0, job_data_q[2]}),
    .load_valid  (load_valid_q[2]),
    .load_addr   (load_addr_q[2]),
    .load_data   (load_data_q[2]),
    .rpt_valid   (rpt_valid_pin[6]),
    .rpt_ready   (rpt_ready_q[6]),
    .rpt_data    (rpt_data_pin[6]),
    .fetch_valid (fetch_valid_q[6]),
    .fetch_ready (fetch_ready_pin[6]),
    .fetch_slot  (fetch_slot_q[2]),
    .fetch_keep  (fetch_keep_q[2]),
    .out_valid   (out_valid_pin[6]),
    .out_ready   (lane_run_q[2]),
    .out_data    (out_data_pin[6]),
    .out_last    (out_last_pin[6]),
    .idle        (idle_pin[6]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[2]),
    .scan_out    (lane_scan_out[6])
  );

  rdo_lane u_lane_7 (
    .clk         (clk),
    .rst_n       (lane_run_q[3]),
    .job_valid   (job_valid_q[7]),
    .job_ready   (job_ready_pin[7]),
    .job_data    ({20'd0, job_data_q[3]}),
    .load_valid  (load_valid_q[3]),
    .load_addr   (load_addr_q[3]),
    .load_data   (load_data_q[3]),
    .rpt_valid   (rpt_valid_pin[7]),
    .rpt_ready   (rpt_ready_q[7]),
    .rpt_data    (rpt_data_pin[7]),
    .fetch_valid (fetch_valid_q[7]),
    .fetch_ready (fetch_ready_pin[7]),
    .fetch_slot  (fetch_slot_q[3]),
    .fetch_keep  (fetch_keep_q[3]),
    .out_valid   (out_valid_pin[7]),
    .out_ready   (lane_run_q[3]),
    .out_data    (out_data_pin[7]),
    .out_last    (out_last_pin[7]),
    .idle        (idle_pin[7]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[3]),
    .scan_out    (lane_scan_out[7])
  );

  // SCAN
  // The top's own chains (scan_in[19:16]) are stitched in the layout.
  assign scan_out = {4'd0, lane_scan_out[7], lane_scan_out[6], lane_scan_out[5], lane_scan_out[4]};

endmodule
