module rdo_inv_path_engine_tb;

  localparam int CANDIDATES = 240;
  localparam int RUN_LIMIT = 400000;
  localparam int STALL_LIMIT = 4000;
  localparam int REPORT_LIMIT = 12;
  localparam int MIN_BEHIND = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // UNIT UNDER TEST
  logic         lv_valid = 1'b0;
  logic         lv_ready;
  logic [15:0]  lv_level = '0;
  logic [1:0]   lv_state = '0;
  logic [5:0]   lv_pos = '0;
  logic         lv_last = 1'b0;
  logic [42:0]  lv_desc = '0;
  logic [15:0]  lv_rate = '0;
  logic         lv_eligible = 1'b0;
  logic         kinv_rd_en;
  logic [7:0]   kinv_rd_addr;
  logic [127:0] kinv_rd_data;
  logic         itile_wr_en;
  logic [5:0]   itile_wr_addr;
  logic [63:0]  itile_wr_mask;
  logic [63:0]  itile_wr_data;
  logic         itile_rd_en;
  logic [5:0]   itile_rd_addr;
  logic [63:0]  itile_rd_data;
  logic         rw_valid;
  logic         rw_ready = 1'b0;
  logic [7:0]   rw_addr;
  logic [63:0]  rw_data;
  logic         rc_valid;
  logic         rc_ready = 1'b0;
  logic [63:0]  rc_data;
  logic         rc_last;
  logic [42:0]  rc_desc;
  logic [15:0]  rc_rate;
  logic         rc_eligible;
  logic         load_en = 1'b0;
  logic [9:0]   load_addr = '0;
  logic [31:0]  load_data = '0;

  rdo_inv_path u_inv (
    .clk           (clk),
    .rst_n         (rst_n),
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

  rdo_kernel_ram u_kernel (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_en     (kinv_rd_en),
    .rd_addr   (kinv_rd_addr),
    .rd_data   (kinv_rd_data),
    .load_en   (load_en),
    .load_addr (load_addr),
    .load_data (load_data),
    .test_enable (1'b0)
  );

  rdo_tile_ram u_tile (
    .clk     (clk),
    .wr_en   (itile_wr_en),
    .wr_addr (itile_wr_addr),
    .wr_mask (itile_wr_mask),
    .wr_data (itile_wr_data),
    .rd_en   (itile_rd_en),
    .rd_addr (itile_rd_addr),
    .rd_data (itile_rd_data),
    .test_enable (1'b0)
  );

  // CANDIDATES
  // Levels go in scan order with no gap, so that a coefficient tile is
  // usually full and waiting when an engine finishes its rows.
  logic [42:0] cand_desc [CANDIDATES];
  logic [15:0] cand_level [CANDIDATES][64];
  logic [1:0]  cand_state [CANDIDATES][64];
  int          rw_percent = 100;
  int          rc_percent = 100;

  function automatic bit size8_of(input int index);
    return cand_desc[index][6];
  endfunction

  function automatic bit lfnst_of(input int index);
    return cand_desc[index][5:3] == 3'd5 || cand_desc[index][5:3] == 3'd6;
  endfunction

  // Runs of one 8x8 and four 4x4 candidates in the last third.
  initial begin
    for (int index = 0; index < CANDIDATES; index++) begin
      logic size8;
      logic [2:0] candidate;
      size8 = index < 2 * CANDIDATES / 3 ? 1'($urandom_range(0, 3) != 0) : index % 5 == 0;
      candidate = 3'($urandom_range(0, 6));
      cand_desc[index] = {3'(index % 8), 24'($urandom), 6'($urandom_range(0, 63)), 1'($urandom),
                          2'($urandom), size8, candidate, 3'($urandom)};
      for (int n = 0; n < 64; n++) begin
        cand_state[index][n] = 2'($urandom);
        cand_level[index][n] = (lfnst_of(index) && n >= 8) ? 16'd0 : 16'($signed($urandom_range(0, 600)) - 300);
      end
    end
  end

  // LEVEL DRIVER
  // A slot is given to a new candidate only once the last beat of its
  // previous candidate has left.
  int         level_next = 0;
  int         level_index = 0;
  int         finished = 0;
  logic [7:0] slot_busy = '0;
  longint     last_progress = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit         take;
      int         next;
      int         index;
      logic [7:0] busy;
      take = lv_valid && lv_ready;
      next = level_next;
      index = level_index;
      busy = slot_busy;
      if (rc_valid && rc_ready && rc_last) begin
        busy[rc_desc[42:40]] = 1'b0;
        finished <= finished + 1;
        last_progress = cycle;
      end
      if (take) begin
        last_progress = cycle;
        if (index == 0) begin
          busy[cand_desc[next][42:40]] = 1'b1;
        end
        if (index == (size8_of(next) ? 63 : 15)) begin
          next++;
          index = 0;
        end else begin
          index++;
        end
      end
      if (lv_valid && !take) begin
        // held until taken
      end else if (next < CANDIDATES && (index != 0 || !busy[cand_desc[next][42:40]])) begin
        lv_valid    <= 1'b1;
        lv_level    <= cand_level[next][index];
        lv_state    <= cand_state[next][index];
        lv_pos      <= 6'(index);
        lv_last     <= index == (size8_of(next) ? 63 : 15);
        lv_desc     <= cand_desc[next];
        lv_rate     <= 16'($urandom);
        lv_eligible <= 1'($urandom);
      end else begin
        lv_valid <= 1'b0;
      end
      level_next  <= next;
      level_index <= index;
      slot_busy   <= busy;
    end
  end

  always @(posedge clk) begin
    rw_ready <= $urandom_range(0, 99) < rw_percent;
    rc_ready <= $urandom_range(0, 99) < rc_percent;
  end

  // ENGINE START
  // An idle engine must take the coefficient tile of its next candidate in
  // the cycle after that tile is full, even while the other engine still
  // sends the rows of the candidate before. A late start moves only the
  // timing of the ports, so the benches that compare values cannot see it.
  logic [1:0] start_due = '0;
  int         checked = 0;
  int         behind [2] = '{0, 0};

  always @(posedge clk) begin
    if (!rst_n) begin
      start_due <= '0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        bit due;
        if (start_due[engine]) begin
          checked++;
          if (!u_inv.engine_active[engine]) begin
            report_error($sformatf("engine %0d did not start on its full coefficient tile %0d",
                                   engine, u_inv.engine_parity[engine]));
          end
        end
        due = !u_inv.engine_active[engine] && u_inv.ctile_full[u_inv.engine_parity[engine]];
        if (due && u_inv.engine_parity[0] != u_inv.engine_parity[1]) begin
          behind[engine]++;
        end
        start_due[engine] <= due;
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    for (int part = 0; part < 1024; part++) begin
      @(negedge clk);
      load_en   = 1'b1;
      load_addr = 10'(part);
      load_data = $urandom;
    end
    @(negedge clk);
    load_en = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    wait (finished >= CANDIDATES / 3);
    rw_percent = 60;
    rc_percent = 60;
    wait (finished >= 2 * CANDIDATES / 3);
    rw_percent = 100;
    rc_percent = 100;
    wait (finished >= CANDIDATES);
    repeat (20) @(posedge clk);

    $display("starts checked %0d, engine 0 due while engine 1 was behind %0d, engine 1 while engine 0 was behind %0d",
             checked, behind[0], behind[1]);
    if (behind[0] < MIN_BEHIND) begin
      report_error($sformatf("engine 0 was due while engine 1 was behind only %0d times, %0d needed",
                             behind[0], MIN_BEHIND));
    end
    $display("BENCH %s checked %0d", errors == 0 ? "PASS" : "FAIL", checked);
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (rst_n && cycle - last_progress > STALL_LIMIT) begin
      report_error($sformatf("nothing moved for %0d cycles, %0d of %0d candidates finished",
                             STALL_LIMIT, finished, CANDIDATES));
      $display("BENCH FAIL checked %0d", checked);
      $finish;
    end
    if (cycle > RUN_LIMIT) begin
      report_error("run limit reached");
      $display("BENCH FAIL checked %0d", checked);
      $finish;
    end
  end

endmodule
