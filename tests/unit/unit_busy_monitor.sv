// Busy-cycle monitor of the lane's units, bound into rdo_lane; reads only, drives nothing.
//
// For each unit two signals are sampled every clk cycle, both taken from the
// unit's own RTL (see the bind below for the exact expressions):
//   op   the unit's arithmetic or port takes valid operands this cycle
//        (multiplier inputs enabled, a coefficient entering, a walk step)
//   occ  the unit holds a candidate and is not idle (state not idle or any
//        pipeline stage valid)
// together with size8, the size of the candidate that the unit is working on
// in that cycle, from the unit's own descriptor bits. Every cycle with op (or
// occ) set counts for the size that size8 gives. At the end the totals are
// divided by the number of candidates of that size that entered the lane
// (u_fwd accepts them all), and for the LFNST units also by the number of
// LFNST candidates (5 and 6) of that size. Utilization is op over the window
// from the 9th cost report to the last one, as the bench's own figure.
module unit_busy_monitor #(
  parameter int UNITS = 22
) (
  input logic             clk,
  input logic             rst_n,
  input logic [UNITS-1:0] op,
  input logic [UNITS-1:0] occ,
  input logic [UNITS-1:0] size8,
  input logic             cand_take,
  input logic             cand_size8,
  input logic             cand_lfnst,
  input logic             report
);

  string names [UNITS] = '{
    "fwd_row_engine", "fwd_col_engine", "fwd_transpose_copy", "fwd_secondary",
    "quant_precompute", "quant_trellis", "quant_traceback", "quant_buffers_tables",
    "dequantizer", "inv_lfnst", "inv_engine_0", "inv_engine_1", "inv_feed_emit",
    "cost_sse", "cost_rate_mult", "lane_ctrl",
    "sram_fwd_tile_0", "sram_fwd_tile_1", "sram_inv_tile_0", "sram_inv_tile_1",
    "sram_result", "sram_kernels"
  };
  // units that work on LFNST candidates (5 and 6) alone
  bit lfnst_only [UNITS] = '{3: 1'b1, 9: 1'b1, 21: 1'b1, default: 1'b0};

  longint op_count [UNITS][2];
  longint occ_count [UNITS][2];
  longint window_op [UNITS];
  longint candidates [2];
  longint lfnst_candidates [2];
  longint reports;
  longint cycle;
  longint window_start;
  longint window_end;
  longint window_op_open [UNITS];

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      op_count[u] = '{0, 0};
      occ_count[u] = '{0, 0};
      window_op[u] = 0;
      window_op_open[u] = 0;
    end
    candidates = '{0, 0};
    lfnst_candidates = '{0, 0};
    reports = 0;
    cycle = 0;
    window_start = -1;
    window_end = -1;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int u = 0; u < UNITS; u++) begin
        if (op[u] === 1'b1) op_count[u][size8[u] === 1'b1 ? 1 : 0]++;
        if (occ[u] === 1'b1) occ_count[u][size8[u] === 1'b1 ? 1 : 0]++;
        if (window_start >= 0 && op[u] === 1'b1) window_op_open[u]++;
      end
      if (cand_take === 1'b1) begin
        candidates[cand_size8 ? 1 : 0]++;
        if (cand_lfnst) lfnst_candidates[cand_size8 ? 1 : 0]++;
      end
      if (report === 1'b1) begin
        reports++;
        if (reports == 9) window_start = cycle;
        if (window_start >= 0) begin
          // the window closes at each report, so it ends at the last one
          window_end = cycle;
          for (int u = 0; u < UNITS; u++) window_op[u] = window_op_open[u];
        end
      end
    end
  end

  function automatic string per(longint count, longint number);
    if (number == 0) return "-";
    return $sformatf("%0.1f", real'(count) / real'(number));
  endfunction

  final begin
    longint span;
    span = window_end - window_start;
    $display("UNIT_BUSY candidates 8x8 %0d (LFNST %0d) 4x4 %0d (LFNST %0d) reports %0d window %0d cycles",
             candidates[1], lfnst_candidates[1], candidates[0], lfnst_candidates[0], reports, span);
    $display("UNIT_BUSY %-22s %8s %8s %8s %8s %8s %8s %7s", "unit", "op/8x8", "op/4x4", "occ/8x8", "occ/4x4",
             "opL/8x8", "opL/4x4", "util%");
    for (int u = 0; u < UNITS; u++) begin
      $display("UNIT_BUSY %-22s %8s %8s %8s %8s %8s %8s %7s", names[u],
               per(op_count[u][1], candidates[1]), per(op_count[u][0], candidates[0]),
               per(occ_count[u][1], candidates[1]), per(occ_count[u][0], candidates[0]),
               lfnst_only[u] ? per(op_count[u][1], lfnst_candidates[1]) : "-",
               lfnst_only[u] ? per(op_count[u][0], lfnst_candidates[0]) : "-",
               span > 0 ? $sformatf("%0.1f", 100.0 * real'(window_op[u]) / real'(span)) : "-");
    end
  end

endmodule

// The size of the candidate in the quantizer's input stage and in the cost
// unit is not held in a register of its own there, so two are kept here.
module unit_busy_sizes (
  input  logic clk,
  input  logic sc_size8,
  input  logic beat_take,
  input  logic rc_size8,
  output logic in_size8,
  output logic cost_size8
);
  always_ff @(posedge clk) begin
    in_size8 <= sc_size8;
    if (beat_take) cost_size8 <= rc_size8;
  end
endmodule

bind rdo_lane unit_busy_sizes u_unit_busy_sizes (
  .clk        (clk),
  .sc_size8   (u_quant.sc_desc[6]),
  .beat_take  (u_cost.take_beat),
  .rc_size8   (u_inv.rc_desc[6]),
  .in_size8   (),
  .cost_size8 ()
);

bind rdo_lane unit_busy_monitor u_unit_busy (
  .clk        (clk),
  .rst_n      (rst_n),
  .op ({
    // 21 kernels: LFNST kernel words read, forward and inverse
    u_kernel_fwd.rd_en | u_kernel_inv.rd_en,
    // 20 result memory: any access
    u_result.en,
    // 19 inverse tile 1 (residual copy): copy write or cost read
    u_inv_tile_1.wr_en | u_inv_tile_1.rd_en,
    // 18 inverse tile 0: any access
    u_inv_tile_0.wr_en | u_inv_tile_0.rd_en,
    // 17 forward tile 1 (transpose): any access
    u_fwd_tile_1.wr_en | u_fwd_tile_1.rd_en,
    // 16 forward tile 0 (residual ring): any access
    u_fwd_tile_0.wr_en | u_fwd_tile_0.rd_en,
    // 15 lane control: a residual beat written, a result word read or a report formed
    u_ctrl.tile0_wr_en | u_ctrl.read_now | (u_ctrl.cr_valid & u_ctrl.cr_ready),
    // 14 cost, lambda x rate: serial multiplier stepping
    u_cost.multiply_busy,
    // 13 cost, SSE: a beat of two samples in the difference stage
    u_cost.beat_valid,
    // 12 inverse path feed and emit: an engine vector read or a row word sent
    u_inv.itile_rd_en | u_inv.emit_send,
    // 11, 10 inverse engines: a MAC issue (multiplier operands loaded)
    u_inv.g_engine[1].u_engine.issue,
    u_inv.g_engine[0].u_engine.issue,
    // 9 inverse LFNST: eight products formed (k2 stage valid, not frozen)
    u_inv.k2_valid & !u_inv.freeze,
    // 8 dequantizer: the product stage takes a valid level
    u_inv.d2_valid & u_inv.advance,
    // 7 quantizer buffers and tables: a coefficient written or read
    u_quant.in_valid | u_quant.issue_read,
    // 6 traceback: a decision row read for the walk
    u_quant.u_traceback.read_valid,
    // 5 trellis: add stage or compare-select stage of the loop
    u_quant.u_trellis.pre_valid | u_quant.u_trellis.add_valid,
    // 4 precompute: a coefficient enters the pipeline
    u_quant.u_precompute.in_valid,
    // 3 forward secondary: an LFNST task issued (kernel read, four products)
    u_secondary.seq_busy,
    // 2 transpose and copy: any access of the forward tiles or copy write
    u_fwd.tile0_rd_en | u_fwd.ftile_wr_en | u_fwd.ftile_rd_en | u_fwd.copy_wr_en,
    // 1, 0 forward engines: a MAC issue
    u_fwd.u_col_engine.issue,
    u_fwd.u_row_engine.issue
  }),
  .occ ({
    u_kernel_fwd.rd_en | u_kernel_inv.rd_en,
    u_result.en,
    u_inv_tile_1.wr_en | u_inv_tile_1.rd_en,
    u_inv_tile_0.wr_en | u_inv_tile_0.rd_en,
    u_fwd_tile_1.wr_en | u_fwd_tile_1.rd_en,
    u_fwd_tile_0.wr_en | u_fwd_tile_0.rd_en,
    u_ctrl.receiving | u_ctrl.readout_active,
    u_cost.multiply_busy,
    u_cost.active,
    u_inv.engine_active[0] | u_inv.engine_active[1] | u_inv.emit_full[0] | u_inv.emit_full[1] | u_inv.rc_valid,
    u_inv.g_engine[1].u_engine.busy | u_inv.g_engine[1].u_engine.s1_valid | u_inv.g_engine[1].u_engine.s2_valid,
    u_inv.g_engine[0].u_engine.busy | u_inv.g_engine[0].u_engine.s1_valid | u_inv.g_engine[0].u_engine.s2_valid,
    u_inv.lfnst_issuing | u_inv.k1_valid | u_inv.k2_valid | u_inv.k3_valid | u_inv.sum_valid | u_inv.group_valid,
    u_inv.d1_valid | u_inv.d2_valid | u_inv.d3_valid | u_inv.d4_valid | u_inv.d5_valid,
    u_quant.in_valid | (u_quant.issue_state != 2'd0),
    u_quant.u_traceback.walk_active | u_quant.u_traceback.read_valid | u_quant.u_traceback.level_valid,
    u_quant.u_trellis.pre_valid | u_quant.u_trellis.add_valid,
    u_quant.u_precompute.in_valid | (|u_quant.u_precompute.stage_valid),
    u_secondary.seq_busy | u_secondary.p1_valid | u_secondary.p2_valid | u_secondary.p3_valid
      | u_secondary.p4_valid | u_secondary.tail,
    u_fwd.tile0_rd_en | u_fwd.ftile_wr_en | u_fwd.ftile_rd_en | u_fwd.copy_wr_en,
    u_fwd.u_col_engine.busy | u_fwd.u_col_engine.s1_valid | u_fwd.u_col_engine.s2_valid,
    u_fwd.u_row_engine.busy | u_fwd.u_row_engine.s1_valid | u_fwd.u_row_engine.s2_valid
  }),
  .size8 ({
    u_kernel_fwd.rd_en ? u_secondary.seq_size8 : u_inv.fill_size8,
    u_ctrl.read_now ? u_ctrl.readout_size8 : u_inv.emit_size8[u_inv.emit_source],
    u_inv_tile_1.wr_en ? u_fwd.copy_write_size8 : u_unit_busy_sizes.cost_size8,
    u_inv.itile_rd_en ? u_inv.engine_info[u_inv.feed_grant[1]][3] : u_inv.fill_size8,
    u_fwd.ftile_wr_en ? u_fwd.write_size8 : u_fwd.column_size8,
    u_fwd.tile0_rd_en ? (u_fwd.fetch_read ? u_fwd.feed_size8 : u_fwd.copy_size8) : u_ctrl.job_header[6],
    u_ctrl.read_now ? u_ctrl.readout_size8 : (u_ctrl.tile0_wr_en ? u_ctrl.job_header[6] : u_unit_busy_sizes.cost_size8),
    u_unit_busy_sizes.cost_size8,
    u_unit_busy_sizes.cost_size8,
    u_inv.itile_rd_en ? u_inv.engine_info[u_inv.feed_grant[1]][3] : u_inv.emit_size8[u_inv.emit_source],
    u_inv.g_engine[1].u_engine.work_size8,
    u_inv.g_engine[0].u_engine.work_size8,
    u_inv.fill_size8,
    u_inv.fill_size8,
    u_quant.issue_state != 2'd0 ? u_quant.next_size8 : u_unit_busy_sizes.in_size8,
    u_quant.u_traceback.walk_size8,
    u_quant.u_trellis.pre_valid ? u_quant.tag_size8[u_quant.u_trellis.pre_tag]
                                : u_quant.tag_size8[u_quant.u_trellis.add_tag],
    u_quant.tag_size8[u_quant.u_precompute.in_tag],
    u_secondary.seq_size8,
    u_fwd.ftile_wr_en ? u_fwd.write_size8
      : u_fwd.fetch_read ? u_fwd.feed_size8
      : u_fwd.ftile_rd_en ? u_fwd.column_size8
      : u_fwd.copy_read ? u_fwd.copy_size8 : u_fwd.copy_write_size8,
    u_fwd.u_col_engine.work_size8,
    u_fwd.u_row_engine.work_size8
  }),
  .cand_take  (u_fwd.accept),
  .cand_size8 (u_fwd.cand_desc[6]),
  .cand_lfnst (u_fwd.cand_desc[5:3] == 3'd5 || u_fwd.cand_desc[5:3] == 3'd6),
  .report     (u_cost.cr_valid & u_cost.cr_ready)
);
