// One hardened lane with its port registers, reset tree, seven memories and units.
module rdo_lane #(
  parameter int MAC_COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  input  logic        load_valid,
  input  logic [10:0] load_addr,
  input  logic [31:0] load_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [42:0] rpt_data,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [2:0]  fetch_slot,
  input  logic        fetch_keep,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        idle,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET TREE
  // Two stages from the pin, then one register for each unit, so every
  // unit's reset net starts at a flop of its own. The pin is held low for
  // 16 cycles, which covers the three stages.
  logic reset_stage_1;
  logic reset_stage_2;
  logic rst_n_ports;
  logic rst_n_ctrl;
  logic rst_n_fwd;
  logic rst_n_secondary;
  logic rst_n_quant;
  logic rst_n_inv;
  logic rst_n_cost;

  always_ff @(posedge clk) begin
    reset_stage_1    <= rst_n;
    reset_stage_2    <= reset_stage_1;
    rst_n_ports      <= reset_stage_2;
    rst_n_ctrl       <= reset_stage_2;
    rst_n_fwd        <= reset_stage_2;
    rst_n_secondary  <= reset_stage_2;
    rst_n_quant      <= reset_stage_2;
    rst_n_inv        <= reset_stage_2;
    rst_n_cost       <= reset_stage_2;
  end

  // INPUT REGISTERS
  logic        job_valid_q;
  logic [63:0] job_data_q;
  logic        load_valid_q;
  logic [10:0] load_addr_q;
  logic [31:0] load_data_q;
  logic        rpt_ready_q;
  logic        fetch_valid_q;
  logic [2:0]  fetch_slot_q;
  logic        fetch_keep_q;
  logic        out_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n_ports) begin
      job_valid_q   <= 1'b0;
      rpt_ready_q   <= 1'b0;
      fetch_valid_q <= 1'b0;
      out_ready_q   <= 1'b0;
    end else begin
      job_valid_q   <= job_valid;
      rpt_ready_q   <= rpt_ready;
      fetch_valid_q <= fetch_valid;
      out_ready_q   <= out_ready;
    end
  end

  // Clear the table write valid from the pin itself and give the load path
  // behind it no reset. Table writes have no handshake and may start in the
  // first cycle after rst_n rises, three cycles before the units leave reset.
  always_ff @(posedge clk) begin
    load_valid_q <= load_valid && rst_n;
  end

  always_ff @(posedge clk) begin
    job_data_q   <= job_data;
    load_addr_q  <= load_addr;
    load_data_q  <= load_data;
    fetch_slot_q <= fetch_slot;
    fetch_keep_q <= fetch_keep;
  end

  // OUTPUT REGISTERS
  logic        job_ready_d;
  logic        rpt_valid_d;
  logic [42:0] rpt_data_d;
  logic        fetch_ready_d;
  logic        out_valid_d;
  logic [63:0] out_data_d;
  logic        out_last_d;
  logic        idle_d;

  always_ff @(posedge clk) begin
    if (!rst_n_ports) begin
      job_ready   <= 1'b0;
      rpt_valid   <= 1'b0;
      fetch_ready <= 1'b0;
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      idle        <= 1'b1;
    end else begin
      job_ready   <= job_ready_d;
      rpt_valid   <= rpt_valid_d;
      fetch_ready <= fetch_ready_d;
      out_valid   <= out_valid_d;
      out_last    <= out_last_d;
      idle        <= idle_d;
    end
  end

  always_ff @(posedge clk) begin
    rpt_data <= rpt_data_d;
    out_data <= out_data_d;
  end

  // INTERNAL NETS
  logic         tile0_wr_en;
  logic [5:0]   tile0_wr_addr;
  logic [63:0]  tile0_wr_data;
  logic         tile0_rd_en;
  logic [5:0]   tile0_rd_addr;
  logic [63:0]  tile0_rd_data;
  logic         ftile_wr_en;
  logic [5:0]   ftile_wr_addr;
  logic [63:0]  ftile_wr_mask;
  logic [63:0]  ftile_wr_data;
  logic         ftile_rd_en;
  logic [5:0]   ftile_rd_addr;
  logic [63:0]  ftile_rd_data;
  logic         itile_wr_en;
  logic [5:0]   itile_wr_addr;
  logic [63:0]  itile_wr_mask;
  logic [63:0]  itile_wr_data;
  logic         itile_rd_en;
  logic [5:0]   itile_rd_addr;
  logic [63:0]  itile_rd_data;
  logic         copy_wr_en;
  logic [5:0]   copy_wr_addr;
  logic [63:0]  copy_wr_data;
  logic         copy_rd_en;
  logic [5:0]   copy_rd_addr;
  logic [63:0]  copy_rd_data;
  logic         copy_free_valid;
  logic [4:0]   copy_free_words;
  logic         result_en;
  logic         result_we;
  logic [7:0]   result_addr;
  logic [63:0]  result_wdata;
  logic [63:0]  result_rdata;
  logic         kfwd_rd_en;
  logic [7:0]   kfwd_rd_addr;
  logic [127:0] kfwd_rd_data;
  logic         kinv_rd_en;
  logic [7:0]   kinv_rd_addr;
  logic [127:0] kinv_rd_data;
  logic         kl_en;
  logic [9:0]   kl_addr;
  logic [31:0]  kl_data;
  logic         rate_we;
  logic [4:0]   rate_addr;
  logic [31:0]  rate_data;
  logic         ring_free_valid;
  logic [4:0]   ring_free_words;
  logic         cand_valid;
  logic         cand_ready;
  logic [42:0]  cand_desc;
  logic [5:0]   cand_base;
  logic         pc_valid;
  logic         pc_ready;
  logic [15:0]  pc_data;
  logic [5:0]   pc_pos;
  logic         pc_last;
  logic [42:0]  pc_desc;
  logic         sc_valid;
  logic         sc_ready;
  logic [15:0]  sc_data;
  logic [5:0]   sc_pos;
  logic         sc_last;
  logic [42:0]  sc_desc;
  logic         lv_valid;
  logic         lv_ready;
  logic [15:0]  lv_level;
  logic [1:0]   lv_state;
  logic [5:0]   lv_pos;
  logic         lv_last;
  logic [42:0]  lv_desc;
  logic [15:0]  lv_rate;
  logic         lv_eligible;
  logic         rw_valid;
  logic         rw_ready;
  logic [7:0]   rw_addr;
  logic [63:0]  rw_data;
  logic         rc_valid;
  logic         rc_ready;
  logic [63:0]  rc_data;
  logic         rc_last;
  logic [42:0]  rc_desc;
  logic [15:0]  rc_rate;
  logic         rc_eligible;
  logic         cr_valid;
  logic         cr_ready;
  logic [42:0]  cr_data;

  // MEMORIES
  rdo_tile_ram u_fwd_tile_0 (
    .clk     (clk),
    .wr_en   (tile0_wr_en),
    .wr_addr (tile0_wr_addr),
    .wr_mask ('1),
    .wr_data (tile0_wr_data),
    .rd_en   (tile0_rd_en),
    .rd_addr (tile0_rd_addr),
    .rd_data (tile0_rd_data),
    .test_enable (scan_en)
  );

  rdo_tile_ram u_fwd_tile_1 (
    .clk     (clk),
    .wr_en   (ftile_wr_en),
    .wr_addr (ftile_wr_addr),
    .wr_mask (ftile_wr_mask),
    .wr_data (ftile_wr_data),
    .rd_en   (ftile_rd_en),
    .rd_addr (ftile_rd_addr),
    .rd_data (ftile_rd_data),
    .test_enable (scan_en)
  );

  rdo_tile_ram u_inv_tile_0 (
    .clk     (clk),
    .wr_en   (itile_wr_en),
    .wr_addr (itile_wr_addr),
    .wr_mask (itile_wr_mask),
    .wr_data (itile_wr_data),
    .rd_en   (itile_rd_en),
    .rd_addr (itile_rd_addr),
    .rd_data (itile_rd_data),
    .test_enable (scan_en)
  );

  rdo_tile_ram u_inv_tile_1 (
    .clk     (clk),
    .wr_en   (copy_wr_en),
    .wr_addr (copy_wr_addr),
    .wr_mask ('1),
    .wr_data (copy_wr_data),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr),
    .rd_data (copy_rd_data),
    .test_enable (scan_en)
  );

  rdo_result_ram u_result (
    .clk   (clk),
    .en    (result_en),
    .we    (result_we),
    .addr  (result_addr),
    .wdata (result_wdata),
    .rdata       (result_rdata),
    .test_enable (scan_en)
  );

  rdo_kernel_ram u_kernel_fwd (
    .clk       (clk),
    .rst_n     (rst_n_ctrl),
    .rd_en     (kfwd_rd_en),
    .rd_addr   (kfwd_rd_addr),
    .rd_data   (kfwd_rd_data),
    .load_en   (kl_en),
    .load_addr (kl_addr),
    .load_data (kl_data),
    .test_enable (scan_en)
  );

  rdo_kernel_ram u_kernel_inv (
    .clk       (clk),
    .rst_n     (rst_n_ctrl),
    .rd_en     (kinv_rd_en),
    .rd_addr   (kinv_rd_addr),
    .rd_data   (kinv_rd_data),
    .load_en   (kl_en),
    .load_addr (kl_addr),
    .load_data (kl_data),
    .test_enable (scan_en)
  );

  // UNITS
  rdo_lane_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n_ctrl),
    .job_valid       (job_valid_q),
    .job_ready       (job_ready_d),
    .job_data        (job_data_q),
    .tile0_wr_en     (tile0_wr_en),
    .tile0_wr_addr   (tile0_wr_addr),
    .tile0_wr_data   (tile0_wr_data),
    .ring_free_valid (ring_free_valid),
    .ring_free_words (ring_free_words),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_desc       (cand_desc),
    .cand_base       (cand_base),
    .load_valid      (load_valid_q),
    .load_addr       (load_addr_q),
    .load_data       (load_data_q),
    .rate_we         (rate_we),
    .rate_addr       (rate_addr),
    .rate_data       (rate_data),
    .kl_en           (kl_en),
    .kl_addr         (kl_addr),
    .kl_data         (kl_data),
    .rw_valid        (rw_valid),
    .rw_ready        (rw_ready),
    .rw_addr         (rw_addr),
    .rw_data         (rw_data),
    .result_en       (result_en),
    .result_we       (result_we),
    .result_addr     (result_addr),
    .result_wdata    (result_wdata),
    .result_rdata    (result_rdata),
    .cr_valid        (cr_valid),
    .cr_ready        (cr_ready),
    .cr_data         (cr_data),
    .rpt_valid       (rpt_valid_d),
    .rpt_ready       (rpt_ready_q),
    .rpt_data        (rpt_data_d),
    .fetch_valid     (fetch_valid_q),
    .fetch_ready     (fetch_ready_d),
    .fetch_slot      (fetch_slot_q),
    .fetch_keep      (fetch_keep_q),
    .out_valid       (out_valid_d),
    .out_ready       (out_ready_q),
    .out_data        (out_data_d),
    .out_last        (out_last_d),
    .idle            (idle_d)
  );

  rdo_fwd_transform #(.MAC_COLUMNS(MAC_COLUMNS)) u_fwd (
    .clk             (clk),
    .rst_n           (rst_n_fwd),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_desc       (cand_desc),
    .cand_base       (cand_base),
    .ring_free_valid (ring_free_valid),
    .ring_free_words (ring_free_words),
    .tile0_rd_en     (tile0_rd_en),
    .tile0_rd_addr   (tile0_rd_addr),
    .tile0_rd_data   (tile0_rd_data),
    .ftile_wr_en     (ftile_wr_en),
    .ftile_wr_addr   (ftile_wr_addr),
    .ftile_wr_mask   (ftile_wr_mask),
    .ftile_wr_data   (ftile_wr_data),
    .ftile_rd_en     (ftile_rd_en),
    .ftile_rd_addr   (ftile_rd_addr),
    .ftile_rd_data   (ftile_rd_data),
    .copy_wr_en      (copy_wr_en),
    .copy_wr_addr    (copy_wr_addr),
    .copy_wr_data    (copy_wr_data),
    .copy_free_valid (copy_free_valid),
    .copy_free_words (copy_free_words),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_data         (pc_data),
    .pc_pos          (pc_pos),
    .pc_last         (pc_last),
    .pc_desc         (pc_desc)
  );

  rdo_fwd_secondary u_secondary (
    .clk          (clk),
    .rst_n        (rst_n_secondary),
    .pc_valid     (pc_valid),
    .pc_ready     (pc_ready),
    .pc_data      (pc_data),
    .pc_pos       (pc_pos),
    .pc_last      (pc_last),
    .pc_desc      (pc_desc),
    .sc_valid     (sc_valid),
    .sc_ready     (sc_ready),
    .sc_data      (sc_data),
    .sc_pos       (sc_pos),
    .sc_last      (sc_last),
    .sc_desc      (sc_desc),
    .kfwd_rd_en   (kfwd_rd_en),
    .kfwd_rd_addr (kfwd_rd_addr),
    .kfwd_rd_data (kfwd_rd_data)
  );

  rdo_quant u_quant (
    .clk         (clk),
    .rst_n       (rst_n_quant),
    .scan_en     (scan_en),
    .sc_valid    (sc_valid),
    .sc_ready    (sc_ready),
    .sc_data     (sc_data),
    .sc_pos      (sc_pos),
    .sc_last     (sc_last),
    .sc_desc     (sc_desc),
    .rate_we     (rate_we),
    .rate_addr   (rate_addr),
    .rate_data   (rate_data),
    .lv_valid    (lv_valid),
    .lv_ready    (lv_ready),
    .lv_level    (lv_level),
    .lv_state    (lv_state),
    .lv_pos      (lv_pos),
    .lv_last     (lv_last),
    .lv_desc     (lv_desc),
    .lv_rate     (lv_rate),
    .lv_eligible (lv_eligible)
  );

  rdo_inv_path #(.MAC_COLUMNS(MAC_COLUMNS)) u_inv (
    .clk           (clk),
    .rst_n         (rst_n_inv),
    .lv_valid      (lv_valid),
    .lv_ready      (lv_ready),
    .lv_level      (lv_level),
    .lv_state      (lv_state),
    .lv_pos        (lv_pos),
    .lv_last       (lv_last),
    .lv_desc       (lv_desc),
    .lv_rate       (lv_rate),
    .lv_eligible   (lv_eligible),
    .kinv_rd_en    (kinv_rd_en),
    .kinv_rd_addr  (kinv_rd_addr),
    .kinv_rd_data  (kinv_rd_data),
    .itile_wr_en   (itile_wr_en),
    .itile_wr_addr (itile_wr_addr),
    .itile_wr_mask (itile_wr_mask),
    .itile_wr_data (itile_wr_data),
    .itile_rd_en   (itile_rd_en),
    .itile_rd_addr (itile_rd_addr),
    .itile_rd_data (itile_rd_data),
    .rw_valid      (rw_valid),
    .rw_ready      (rw_ready),
    .rw_addr       (rw_addr),
    .rw_data       (rw_data),
    .rc_valid      (rc_valid),
    .rc_ready      (rc_ready),
    .rc_data       (rc_data),
    .rc_last       (rc_last),
    .rc_desc       (rc_desc),
    .rc_rate       (rc_rate),
    .rc_eligible   (rc_eligible)
  );

  rdo_cost u_cost (
    .clk             (clk),
    .rst_n           (rst_n_cost),
    .rc_valid        (rc_valid),
    .rc_ready        (rc_ready),
    .rc_data         (rc_data),
    .rc_last         (rc_last),
    .rc_desc         (rc_desc),
    .rc_rate         (rc_rate),
    .rc_eligible     (rc_eligible),
    .copy_rd_en      (copy_rd_en),
    .copy_rd_addr    (copy_rd_addr),
    .copy_rd_data    (copy_rd_data),
    .copy_free_valid (copy_free_valid),
    .copy_free_words (copy_free_words),
    .cr_valid        (cr_valid),
    .cr_ready        (cr_ready),
    .cr_data         (cr_data)
  );

endmodule
