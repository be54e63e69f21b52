// Control of one lane, from job intake to the readout of results.
module rdo_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  output logic        tile0_wr_en,
  output logic [5:0]  tile0_wr_addr,
  output logic [63:0] tile0_wr_data,
  input  logic        ring_free_valid,
  input  logic [4:0]  ring_free_words,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [42:0] cand_desc,
  output logic [5:0]  cand_base,
  input  logic        load_valid,
  input  logic [10:0] load_addr,
  input  logic [31:0] load_data,
  output logic        rate_we,
  output logic [4:0]  rate_addr,
  output logic [31:0] rate_data,
  output logic        kl_en,
  output logic [9:0]  kl_addr,
  output logic [31:0] kl_data,
  input  logic        rw_valid,
  output logic        rw_ready,
  input  logic [7:0]  rw_addr,
  input  logic [63:0] rw_data,
  output logic        result_en,
  output logic        result_we,
  output logic [7:0]  result_addr,
  output logic [63:0] result_wdata,
  input  logic [63:0] result_rdata,
  input  logic        cr_valid,
  output logic        cr_ready,
  input  logic [42:0] cr_data,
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
  output logic        idle
);

  // Every ready below allows for the lane's port registers. job_valid,
  // rpt_ready, fetch_valid and out_ready arrive one cycle after the pins, and
  // every output reaches its pin one cycle after it leaves.

  // JOB INTAKE
  logic        receiving;        // residual beats of a job are due
  logic [3:0]  beats_left;       // after this beat
  logic        header_now;
  logic        beat_now;
  logic [39:0] job_header;
  logic [2:0]  job_slot;
  logic [5:0]  job_base;
  logic [5:0]  write_pointer;
  logic [6:0]  ring_used;        // words of the residual ring held by jobs
  logic [4:0]  header_words;
  logic [7:0]  slot_busy;
  logic [2:0]  free_slot;
  logic [3:0]  slots_used;
  logic        push_candidate;

  assign header_now     = job_valid && !receiving;
  assign beat_now       = job_valid && receiving;
  assign header_words   = job_data[6] ? 5'd16 : 5'd4;
  assign push_candidate = beat_now && beats_left == 4'd0;

  always_comb begin
    free_slot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving     <= 1'b0;
      beats_left    <= '0;
      write_pointer <= '0;
    end else begin
      if (header_now) begin
        receiving  <= 1'b1;
        beats_left <= job_data[6] ? 4'd15 : 4'd3;
      end else if (beat_now) begin
        receiving  <= beats_left != 4'd0;
        beats_left <= beats_left - 4'd1;
      end
      if (beat_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      job_header <= job_data[39:0];
      job_slot   <= free_slot;
      job_base   <= write_pointer;
    end
  end

  // Residual samples are 11 bits at the pins and 16 in the tile.
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      tile0_wr_data[16*sample +: 16] = 16'($signed(job_data[11*sample +: 11]));
    end
  end

  assign tile0_wr_en   = beat_now;
  assign tile0_wr_addr = write_pointer;

  // RING AND SLOT ACCOUNTING
  // job_ready counts a header of this cycle at once, because the pin must
  // fall within two cycles of a header that fills the lane.
  logic [6:0] ring_next;
  logic [3:0] slots_next;
  logic       freeing;
  logic [2:0] freeing_slot;

  always_comb begin
    ring_next = ring_used;
    if (header_now) begin
      ring_next = ring_next + 7'(header_words);
    end
    if (ring_free_valid) begin
      ring_next = ring_next - 7'(ring_free_words);
    end
  end

  assign slots_next = slots_used + 4'(header_now) - 4'(freeing);
  assign job_ready  = slots_used + 4'(header_now) < 4'd8 && ring_used + 7'(header_now ? header_words : 5'd0) <= 7'd48;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_used  <= '0;
      slots_used <= '0;
      slot_busy  <= '0;
    end else begin
      ring_used  <= ring_next;
      slots_used <= slots_next;
      for (int slot = 0; slot < 8; slot++) begin
        if (header_now && free_slot == 3'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (freeing && freeing_slot == 3'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Start the checks after eight cycles of reset, because a gate-level run
  // of the level above starts every flop at random, the reset synchronizers
  // too, and a shorter low can come from that. The initial value of
  // reset_cycles is applied after that start.
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (!checks_on) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign checks_on = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && header_now) begin
      assert (!slot_busy[free_slot] && ring_used <= 7'd48);
    end
  end
`endif

  // CANDIDATE QUEUE
  // Eight entries, one for each slot, so a job always finds room.
  logic [48:0] queue [8];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push_candidate) begin
        queue_write <= queue_write + 3'd1;
      end
      if (cand_valid && cand_ready) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(push_candidate) - 4'(cand_valid && cand_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (push_candidate) begin
      queue[queue_write] <= {job_base, job_slot, job_header};
    end
  end

  assign cand_valid = queue_count != 4'd0;
  assign cand_desc  = queue[queue_read][42:0];
  assign cand_base  = queue[queue_read][48:43];

  // TABLE LOAD
  // Leave these registers without reset, so that a write arriving while
  // this unit is still in reset goes through. load_valid is low while the
  // lane's pin is in reset.
  always_ff @(posedge clk) begin
    rate_we <= load_valid && !load_addr[10];
    kl_en   <= load_valid && load_addr[10];
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      rate_addr <= load_addr[4:0];
      rate_data <= load_data;
      kl_addr   <= load_addr[9:0];
      kl_data   <= load_data;
    end
  end

  // REPORTS
  // A report leaves only in a cycle whose rpt_ready was high at the pins two
  // cycles before its own pin cycle.
  logic [3:0] jobs_in_lane;

  assign cr_ready  = rpt_ready;
  assign rpt_valid = cr_valid && rpt_ready;
  assign rpt_data  = cr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_in_lane <= '0;
    end else begin
      jobs_in_lane <= jobs_in_lane + 4'(header_now) - 4'(rpt_valid);
    end
  end

  assign idle = jobs_in_lane == 4'd0 && !header_now;

  // FETCH QUEUE
  // A fetch that reaches this unit in cycle t was allowed by fetch_ready four
  // cycles before, so the ready leaves room for the three that may follow.
  logic [3:0] fetch_queue [4];
  logic [1:0] fetch_read;
  logic [1:0] fetch_write;
  logic [2:0] fetch_count;
  logic [2:0] fetch_count_next;
  logic [2:0] ready_history;     // fetch_ready of the last three cycles
  logic [1:0] permits;
  logic       fetch_pop;
  logic [2:0] head_slot;
  logic       head_keep;
  logic       readout_start;
  logic       readout_active;
  logic [2:0] readout_slot;
  logic       readout_size8;
  logic       readout_part;      // 0 levels, 1 reconstruction
  logic [3:0] readout_word;
  logic       readout_final;
  logic       read_now;

  assign head_slot        = fetch_queue[fetch_read][2:0];
  assign head_keep        = fetch_queue[fetch_read][3];
  assign fetch_pop        = fetch_count != 3'd0
                            && (head_keep ? !readout_active : !(read_now && readout_final));
  assign readout_start    = fetch_pop && head_keep;
  assign fetch_count_next = fetch_count + 3'(fetch_valid) - 3'(fetch_pop);
  assign permits          = 2'(ready_history[0]) + 2'(ready_history[1]) + 2'(ready_history[2]);
  assign fetch_ready      = 3'(permits) + fetch_count_next < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read    <= '0;
      fetch_write   <= '0;
      fetch_count   <= '0;
      ready_history <= '0;
    end else begin
      if (fetch_valid) begin
        fetch_write <= fetch_write + 2'd1;
      end
      if (fetch_pop) begin
        fetch_read <= fetch_read + 2'd1;
      end
      fetch_count   <= fetch_count_next;
      ready_history <= {ready_history[1:0], fetch_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_queue[fetch_write] <= {fetch_keep, fetch_slot};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && fetch_valid) begin
      assert (fetch_count < 3'd4);
    end
  end
`endif

  // READOUT
  // Reads run ahead of out_ready into a queue of two words, so a word can
  // leave in the cycle after out_ready is seen.
  logic        read_pending;     // data of last cycle's read is on result_rdata
  logic        read_pending_last;
  logic [7:0]  slot_size8;
  logic [64:0] out_queue [2];
  logic        out_read;
  logic        out_write;
  logic [1:0]  out_count;

  assign readout_final = readout_part && readout_word == (readout_size8 ? 4'd15 : 4'd3);
  assign read_now      = readout_active && !rw_valid
                         && 3'(out_count) + 3'(read_pending) < 3'd2 + 3'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      read_pending   <= 1'b0;
      slot_size8     <= '0;
    end else begin
      if (readout_start) begin
        readout_active <= 1'b1;
      end else if (read_now && readout_final) begin
        readout_active <= 1'b0;
      end
      read_pending <= read_now;
      if (header_now) begin
        slot_size8[free_slot] <= job_data[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      readout_slot  <= head_slot;
      readout_size8 <= slot_size8[head_slot];
      readout_part  <= 1'b0;
      readout_word  <= '0;
    end else if (read_now) begin
      if (readout_word == (readout_size8 ? 4'd15 : 4'd3)) begin
        readout_part <= 1'b1;
        readout_word <= '0;
      end else begin
        readout_word <= readout_word + 4'd1;
      end
    end
    read_pending_last <= read_now && readout_final;
  end

  // SLOT RELEASE
  // A fetch without output waits a cycle rather than free the slot with it.
  assign freeing      = (fetch_pop && !head_keep) || (read_now && readout_final);
  assign freeing_slot = fetch_pop && !head_keep ? head_slot : readout_slot;

  // RESULT MEMORY PORT
  // Result writes take the port whenever they come, and readout fills the gaps.
  assign rw_ready     = 1'b1;
  assign result_en    = rw_valid || read_now;
  assign result_we    = rw_valid;
  assign result_addr  = rw_valid ? rw_addr : {readout_slot, readout_part, readout_word};
  assign result_wdata = rw_data;

  // OUTPUT QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read  <= 1'b0;
      out_write <= 1'b0;
      out_count <= '0;
    end else begin
      if (read_pending) begin
        out_write <= !out_write;
      end
      if (out_valid) begin
        out_read <= !out_read;
      end
      out_count <= out_count + 2'(read_pending) - 2'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_queue[out_write] <= {read_pending_last, result_rdata};
    end
  end

  assign out_valid = out_count != 2'd0 && out_ready;
  assign out_data  = out_queue[out_read][63:0];
  assign out_last  = out_valid && out_queue[out_read][64];

endmodule
