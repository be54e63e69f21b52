module rdo_fwd_tb #(
  parameter int MAC_COLUMNS = 2
);

  localparam int MAX_CASES = 256;
  localparam int WORDS_PER_CASE = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // CASES
  logic [63:0] job_word [1 + MAX_CASES*WORDS_PER_CASE];
  logic [15:0] expect_value [MAX_CASES*64];
  logic [31:0] kernel_part [1024];
  int          mixed_count;
  int          rate_count;
  int          case_count;
  string       case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/fwd";
    end
    $readmemh({case_dir, "/jobs.hex"}, job_word);
    $readmemh({case_dir, "/expect.hex"}, expect_value);
    $readmemh({case_dir, "/kernels.hex"}, kernel_part);
    mixed_count = int'(job_word[0][63:32]);
    rate_count  = int'(job_word[0][31:0]);
    case_count  = mixed_count + rate_count;
    if (case_count == 0 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", case_count, case_dir);
    end
  end

  function automatic logic [63:0] case_word(int index, int word);
    return job_word[1 + index*WORDS_PER_CASE + word];
  endfunction

  // DESIGN
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [42:0] cand_desc = 43'd0;
  logic [5:0]  cand_base = 6'd0;
  logic        ring_free_valid;
  logic [4:0]  ring_free_words;
  logic        tile0_rd_en;
  logic [5:0]  tile0_rd_addr;
  logic [63:0] tile0_rd_data;
  logic        tile0_wr_en;
  logic [5:0]  tile0_wr_addr;
  logic [63:0] tile0_wr_data;
  logic        ftile_wr_en;
  logic [5:0]  ftile_wr_addr;
  logic [63:0] ftile_wr_mask;
  logic [63:0] ftile_wr_data;
  logic        ftile_rd_en;
  logic [5:0]  ftile_rd_addr;
  logic [63:0] ftile_rd_data;
  logic        copy_wr_en;
  logic [5:0]  copy_wr_addr;
  logic [63:0] copy_wr_data;
  logic        copy_rd_en;
  logic [5:0]  copy_rd_addr;
  logic [63:0] copy_rd_data;
  logic        copy_free_valid;
  logic [4:0]  copy_free_words;
  logic        pc_valid;
  logic        pc_ready;
  logic [15:0] pc_data;
  logic [5:0]  pc_pos;
  logic        pc_last;
  logic [42:0] pc_desc;
  logic        sc_valid;
  logic        sc_ready;
  logic [15:0] sc_data;
  logic [5:0]  sc_pos;
  logic        sc_last;
  logic [42:0] sc_desc;
  logic        kfwd_rd_en;
  logic [7:0]  kfwd_rd_addr;
  logic [127:0] kfwd_rd_data;
  logic        load_en;
  logic [9:0]  load_addr;
  logic [31:0] load_data;

  rdo_tile_ram u_fwd_tile_0 (
    .clk     (clk),
    .wr_en   (tile0_wr_en),
    .wr_addr (tile0_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (tile0_wr_data),
    .rd_en   (tile0_rd_en),
    .rd_addr (tile0_rd_addr),
    .rd_data (tile0_rd_data),
    .test_enable (1'b0)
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
    .test_enable (1'b0)
  );

  rdo_tile_ram u_inv_tile_1 (
    .clk     (clk),
    .wr_en   (copy_wr_en),
    .wr_addr (copy_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (copy_wr_data),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr),
    .rd_data (copy_rd_data),
    .test_enable (1'b0)
  );

  rdo_kernel_ram u_kernel_fwd (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_en     (kfwd_rd_en),
    .rd_addr   (kfwd_rd_addr),
    .rd_data   (kfwd_rd_data),
    .load_en   (load_en),
    .load_addr (load_addr),
    .load_data (load_data),
    .test_enable (1'b0)
  );

  rdo_fwd_transform #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_fwd (
    .clk             (clk),
    .rst_n           (rst_n),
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

  rdo_fwd_secondary u_sec (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // SCOREBOARD STATE
  int errors = 0;
  int cycle = 0;
  int intake_index = 0;       // next case to write into the ring
  int issued_count = 0;       // candidates accepted by rdo_fwd_transform
  int checked_count = 0;      // candidates finished on sc
  int column_count = 0;       // candidates finished on pc
  int written_count = 0;      // copies written in full
  int freed_count = 0;        // tiles returned to the residual ring
  int copied_count = 0;       // copies checked and returned
  int accept_cycle [MAX_CASES];
  int credit_delay;
  bit running = 1'b0;
  bit full_rate = 1'b0;
  int rate_first_cycle = -1;
  int rate_last_cycle = -1;
  int rate_first_index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // KERNEL LOAD
  // One part every four cycles, as the lane's table load does, in a
  // scrambled order so that every part merges into a written word.
  // Stimulus from the sequence changes at falling edges.
  task automatic load_kernels();
    for (int step = 0; step < 1024; step++) begin
      int part;
      part = (step * 389) % 1024;
      @(negedge clk);
      load_en   = 1'b1;
      load_addr = 10'(part);
      load_data = kernel_part[part];
      @(negedge clk);
      load_en = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // INTAKE
  // Tiles are written into the ring one word a cycle, and a candidate is
  // offered once its tile is complete and the previous one was taken.
  int  ring_free = 64;
  logic [5:0] ring_write = 6'd0;
  int  ready_index [$];
  logic [5:0] ready_base [$];

  always @(posedge clk) begin
    if (ring_free_valid) begin
      logic [63:0] desc;
      desc = case_word(freed_count, 0);
      if (int'(ring_free_words) != (desc[6] ? 16 : 4)) begin
        fail($sformatf("case %0d: %0d ring words returned", freed_count, ring_free_words));
      end
      if (written_count <= freed_count) begin
        fail($sformatf("case %0d: ring words returned before the copy was written", freed_count));
      end
      freed_count++;
      ring_free += int'(ring_free_words);
      if (ring_free > 64) begin
        fail("ring credit above 64 words");
      end
    end
  end

  task automatic intake();
    for (int index = 0; index < case_count; index++) begin
      logic [63:0] desc;
      int words;
      desc = case_word(index, 0);
      words = desc[6] ? 16 : 4;
      while (ring_free < words) begin
        @(negedge clk);
      end
      ring_free -= words;
      ready_base.push_back(ring_write);
      for (int word = 0; word < words; word++) begin
        tile0_wr_en   = 1'b1;
        tile0_wr_addr = ring_write;
        tile0_wr_data = case_word(index, 1 + word);
        ring_write = ring_write + 6'd1;
        @(negedge clk);
      end
      tile0_wr_en = 1'b0;
      ready_index.push_back(index);
    end
  endtask

  always @(posedge clk) begin
    if (!running) begin
      cand_valid <= 1'b0;
    end else if (!cand_valid || cand_ready) begin
      if (cand_valid) begin
        accept_cycle[issued_count] = cycle;
        issued_count++;
      end
      if (ready_index.size() != 0) begin
        cand_valid <= 1'b1;
        cand_desc  <= 43'(case_word(ready_index.pop_front(), 0));
        cand_base  <= ready_base.pop_front();
      end else begin
        cand_valid <= 1'b0;
      end
    end
  end

  // REGFILE PORT RULE
  always @(posedge clk) begin
    if (tile0_wr_en && tile0_rd_en && tile0_wr_addr == tile0_rd_addr) begin
      fail($sformatf("u_fwd_tile_0 read and written at word %0d", tile0_rd_addr));
    end
    if (ftile_wr_en && ftile_rd_en && ftile_wr_addr == ftile_rd_addr) begin
      fail($sformatf("u_fwd_tile_1 read and written at word %0d", ftile_rd_addr));
    end
    if (copy_wr_en && copy_rd_en && copy_wr_addr == copy_rd_addr) begin
      fail($sformatf("u_inv_tile_1 read and written at word %0d", copy_rd_addr));
    end
  end

  // COEFFICIENT CHECK
  logic [63:0] seen_pos = 64'd0;
  int          beat_count = 0;
  int          clipped = 0;

  always @(posedge clk) begin
    if (sc_valid && sc_ready) begin
      logic [63:0] desc;
      int size;
      logic [15:0] expected;
      desc = case_word(checked_count, 0);
      size = desc[6] ? 8 : 4;
      expected = expect_value[checked_count*64 + int'(sc_pos)];
      if (sc_desc !== desc[42:0]) begin
        fail($sformatf("case %0d: sc_desc %h, expected %h", checked_count, sc_desc, desc[42:0]));
      end
      if (int'(sc_pos) >= size*size || seen_pos[sc_pos]) begin
        fail($sformatf("case %0d: position %0d out of range or repeated", checked_count, sc_pos));
      end
      seen_pos[sc_pos] = 1'b1;
      if (sc_data !== expected) begin
        fail($sformatf("case %0d cand %0d size %0d: pos %0d is %h, expected %h",
                       checked_count, desc[5:3], size, sc_pos, sc_data, expected));
      end
      if (sc_data == 16'h7fff || sc_data == 16'h8000) begin
        clipped++;
      end
      beat_count++;
      if (sc_last !== (beat_count == size*size)) begin
        fail($sformatf("case %0d: sc_last %0d at beat %0d", checked_count, sc_last, beat_count));
      end
      if (sc_last) begin
        if (full_rate && checked_count == rate_first_index) begin
          rate_first_cycle = cycle;
        end
        if (full_rate && checked_count == case_count - 1) begin
          rate_last_cycle = cycle;
        end
        checked_count++;
        beat_count = 0;
        seen_pos = 64'd0;
      end
    end
  end

  // BACKPRESSURE
  always @(posedge clk) begin
    sc_ready <= full_rate ? 1'b1 : ($urandom_range(0, 99) < 65);
  end

  // RESIDUAL COPY
  // A copy must be written in candidate order from word 0, and only after
  // the candidate's column pass.
  logic [5:0] copy_write = 6'd0;
  int         copy_word = 0;

  always @(posedge clk) begin
    if (pc_valid && pc_ready && pc_last) begin
      column_count++;
    end
  end

  always @(posedge clk) begin
    if (copy_wr_en) begin
      logic [63:0] desc;
      desc = case_word(written_count, 0);
      if (column_count <= written_count) begin
        fail($sformatf("case %0d: copy written before the column pass", written_count));
      end
      if (copy_wr_addr !== copy_write) begin
        fail($sformatf("case %0d: copy word %0d written at %0d, expected %0d",
                       written_count, copy_word, copy_wr_addr, copy_write));
      end
      copy_write = copy_write + 6'd1;
      copy_word++;
      if (copy_word == (desc[6] ? 16 : 4)) begin
        copy_word = 0;
        written_count++;
      end
    end
  end

  // The copy of a candidate is read back and compared once it is written,
  // its coefficients are through and credit_delay cycles have passed since
  // the candidate was taken. Its words are returned after that.
  logic [5:0] copy_read = 6'd0;

  task automatic copy_check();
    while (copied_count < case_count) begin
      logic [63:0] desc;
      int words;
      while (written_count <= copied_count || checked_count <= copied_count
             || cycle < accept_cycle[copied_count] + credit_delay) begin
        @(negedge clk);
      end
      desc = case_word(copied_count, 0);
      words = desc[6] ? 16 : 4;
      for (int word = 0; word < words; word++) begin
        copy_rd_en   = 1'b1;
        copy_rd_addr = copy_read;
        copy_read = copy_read + 6'd1;
        @(negedge clk);
        copy_rd_en = 1'b0;
        if (copy_rd_data !== case_word(copied_count, 1 + word)) begin
          fail($sformatf("case %0d: copy word %0d is %h, expected %h", copied_count, word,
                         copy_rd_data, case_word(copied_count, 1 + word)));
        end
      end
      copy_free_valid = 1'b1;
      copy_free_words = 5'(words);
      @(negedge clk);
      copy_free_valid = 1'b0;
      copied_count++;
    end
  endtask

  // SEQUENCE
  initial begin
    tile0_wr_en     = 1'b0;
    tile0_wr_addr   = 6'd0;
    tile0_wr_data   = 64'd0;
    copy_rd_en      = 1'b0;
    copy_rd_addr    = 6'd0;
    copy_free_valid = 1'b0;
    copy_free_words = 5'd0;
    load_en         = 1'b0;
    load_addr       = 10'd0;
    load_data       = 32'd0;
    rate_first_index = mixed_count + 8;
    if (!$value$plusargs("credit_delay=%d", credit_delay)) begin
      credit_delay = 1300;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    load_kernels();
    repeat (4) @(negedge clk);
    running = 1'b1;

    fork
      intake();
      copy_check();
      begin
        while (checked_count < mixed_count) begin
          @(negedge clk);
        end
        full_rate = 1'b1;
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR: time-out with %0d of %0d candidates checked", checked_count, case_count);
        $fatal(1, "BENCH FAIL");
      end
    join_any
    while (copied_count < case_count) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    $display("checked %0d candidates (%0d mixed with backpressure, %0d at full rate), %0d clipped values",
             checked_count, mixed_count, rate_count, clipped);
    if (rate_last_cycle > rate_first_cycle && rate_first_cycle >= 0) begin
      real per_candidate;
      per_candidate = real'(rate_last_cycle - rate_first_cycle) / real'(case_count - 1 - rate_first_index);
      $display("cycles per 8x8 candidate at full rate: %0.1f (MAC_COLUMNS %0d, copy credits after %0d cycles)",
               per_candidate, MAC_COLUMNS, credit_delay);
      if (per_candidate > 256.0) begin
        fail("more than 256 cycles per 8x8 candidate");
      end
    end else begin
      fail("full rate interval not measured");
    end
    if (written_count != case_count || freed_count != case_count) begin
      fail($sformatf("%0d copies written and %0d tiles returned of %0d", written_count, freed_count, case_count));
    end
    if (errors != 0 || checked_count != case_count) begin
      $fatal(1, "BENCH FAIL with %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
