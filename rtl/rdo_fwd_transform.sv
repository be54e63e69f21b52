// Forward 2-D primary transform on a row and a column engine, with the residual copy.
module rdo_fwd_transform #(
  parameter int MAC_COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [42:0] cand_desc,
  input  logic [5:0]  cand_base,
  output logic        ring_free_valid,
  output logic [4:0]  ring_free_words,

  output logic        tile0_rd_en,
  output logic [5:0]  tile0_rd_addr,
  input  logic [63:0] tile0_rd_data,

  output logic        ftile_wr_en,
  output logic [5:0]  ftile_wr_addr,
  output logic [63:0] ftile_wr_mask,
  output logic [63:0] ftile_wr_data,
  output logic        ftile_rd_en,
  output logic [5:0]  ftile_rd_addr,
  input  logic [63:0] ftile_rd_data,

  output logic        copy_wr_en,
  output logic [5:0]  copy_wr_addr,
  output logic [63:0] copy_wr_data,
  input  logic        copy_free_valid,
  input  logic [4:0]  copy_free_words,

  output logic        pc_valid,
  input  logic        pc_ready,
  output logic [15:0] pc_data,
  output logic [5:0]  pc_pos,
  output logic        pc_last,
  output logic [42:0] pc_desc
);

  // KINDS OF A CANDIDATE
  function automatic logic [1:0] horizontal_kind(input logic [2:0] candidate);
    case (candidate)
      3'd1, 3'd3: horizontal_kind = 2'd1;
      3'd2, 3'd4: horizontal_kind = 2'd2;
      default:    horizontal_kind = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] vertical_kind(input logic [2:0] candidate);
    case (candidate)
      3'd1, 3'd2: vertical_kind = 2'd1;
      3'd3, 3'd4: vertical_kind = 2'd2;
      default:    vertical_kind = 2'd0;
    endcase
  endfunction

  // CANDIDATE INTAKE
  logic       feed_active;
  logic [5:0] feed_addr;       // next ring word to read
  logic [3:0] feed_words_left;
  logic       feed_size8;
  logic [1:0] feed_kind;
  logic       desc_full;
  logic       copy_queue_full;
  logic       accept;

  assign cand_ready = !feed_active && !desc_full && !copy_queue_full;
  assign accept     = cand_valid && cand_ready;

  // ROW FETCH
  // A row is read from the residual ring only once the row buffer is empty,
  // which the engine's vector time of at least four cycles allows.
  logic         row_valid;
  logic [127:0] row_vector;
  logic         row_size8;
  logic [1:0]   row_kind;
  logic         row_load;
  logic         fetch_second;  // second word of an 8x8 row is due
  logic         capture_valid;
  logic         capture_upper;
  logic         capture_row_end;
  logic         fetch_start;
  logic         fetch_read;
  logic         fetch_row_end;
  logic         copy_read;
  logic [5:0]   copy_source;

  assign fetch_start   = feed_active && !row_valid && !fetch_second && !capture_valid;
  assign fetch_read    = fetch_start || fetch_second;
  assign fetch_row_end = fetch_second || (fetch_start && !feed_size8);

  // The row engine has the read port first, and the residual copy takes the rest.
  assign tile0_rd_en   = fetch_read || copy_read;
  assign tile0_rd_addr = fetch_read ? feed_addr : copy_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active     <= 1'b0;
      feed_words_left <= 4'd0;
      fetch_second    <= 1'b0;
      capture_valid   <= 1'b0;
    end else begin
      capture_valid <= fetch_read;
      fetch_second  <= fetch_start && feed_size8;
      if (accept) begin
        feed_active     <= 1'b1;
        feed_words_left <= cand_desc[6] ? 4'd15 : 4'd3;
      end else if (fetch_read) begin
        feed_words_left <= feed_words_left - 4'd1;
        if (feed_words_left == 4'd0) begin
          feed_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_addr <= 6'd0;
    end else if (accept) begin
      feed_addr <= cand_base;
    end else if (fetch_read) begin
      feed_addr <= feed_addr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      feed_size8 <= cand_desc[6];
      feed_kind  <= horizontal_kind(cand_desc[5:3]);
    end
    if (fetch_start) begin
      row_size8 <= feed_size8;
      row_kind  <= feed_kind;
    end
    capture_upper   <= fetch_second;
    capture_row_end <= fetch_row_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (capture_valid && capture_row_end) begin
      row_valid <= 1'b1;
    end else if (row_load) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      // Use a loop of constant selects. The netlist that the mutation check
      // simulates turns a write at a variable base into a select at a negative
      // offset, which a Verilator model reads as zero.
      for (int half = 0; half < 2; half++) begin
        if (capture_upper == 1'(half)) begin
          row_vector[64*half +: 64] <= tile0_rd_data;
        end
      end
    end
  end

  // ROW ENGINE
  logic               row_out_valid;
  logic               row_out_ready;
  logic signed [15:0] row_out_data;
  logic [2:0]         row_out_index;
  logic               row_out_last;
  logic               row_ready;

  assign row_load = row_valid && row_ready;

  rdo_mac_engine #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_row_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (row_valid),
    .in_ready   (row_ready),
    .in_vector  (row_vector),
    .in_size8   (row_size8),
    .in_kind    (row_kind),
    .in_inverse (1'b0),
    .in_shift   (row_size8 ? 4'd4 : 4'd3),
    .out_valid  (row_out_valid),
    .out_ready  (row_out_ready),
    .out_data   (row_out_data),
    .out_index  (row_out_index),
    .out_last   (row_out_last)
  );

  // DESCRIPTOR QUEUE
  // Holds the descriptors of candidates accepted and not yet written in
  // full to a transpose half, at most two. Its read pointer is write_half.
  logic        write_half;
  logic [42:0] desc_entry [2];
  logic        desc_write;
  logic [1:0]  desc_count;
  logic [42:0] desc_head;
  logic        desc_pop;

  assign desc_full = desc_count == 2'd2;
  assign desc_head = desc_entry[write_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
      desc_count <= 2'd0;
    end else begin
      if (accept) begin
        desc_write <= !desc_write;
      end
      desc_count <= desc_count + {1'b0, accept} - {1'b0, desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      desc_entry[desc_write] <= cand_desc;
    end
  end

  // TRANSPOSE WRITE
  // Half h holds words 16h to 16h+15, stored transposed, so column c of
  // an 8x8 candidate is words 2c and 2c+1 and of a 4x4 candidate word c.
  logic [2:0]  write_row;
  logic        write_claimed;
  logic        write_size8;
  logic        write_last_row;
  logic [3:0]  write_word;
  logic [1:0]  write_lane;
  logic        write_take;
  logic [1:0]  half_full;      // half holds a candidate not yet sent on pc
  logic [42:0] half_desc [2];
  logic [7:0]  column_done [2];

  assign write_size8    = desc_head[6];
  assign write_last_row = write_row == (write_size8 ? 3'd7 : 3'd3);
  assign write_word     = write_size8 ? {row_out_index, write_row[2]} : {1'b0, row_out_index};
  assign write_lane     = write_row[1:0];
  assign row_out_ready  = write_claimed || !half_full[write_half];
  assign write_take     = row_out_valid && row_out_ready;
  assign desc_pop       = write_take && row_out_last && write_last_row;

  assign ftile_wr_en   = write_take;
  assign ftile_wr_addr = {1'b0, write_half, write_word};
  assign ftile_wr_mask = 64'hffff << {write_lane, 4'd0};
  assign ftile_wr_data = {4{row_out_data}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half    <= 1'b0;
      write_row     <= 3'd0;
      write_claimed <= 1'b0;
    end else if (write_take) begin
      write_claimed <= 1'b1;
      if (row_out_last) begin
        write_row <= write_row + 3'd1;
        if (write_last_row) begin
          write_row     <= 3'd0;
          write_half    <= !write_half;
          write_claimed <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take && !write_claimed) begin
      half_desc[write_half] <= desc_head;
    end
  end

  // COLUMN FETCH
  logic         column_half;
  logic [2:0]   column_index;
  logic         column_size8;
  logic         column_last;
  logic         col_valid;
  logic [127:0] col_vector;
  logic         col_size8;
  logic [1:0]   col_kind;
  logic         col_load;
  logic         col_second;
  logic         col_capture;
  logic         col_capture_upper;
  logic         col_capture_end;
  logic         col_start;
  logic         col_ready;

  assign column_size8 = half_desc[column_half][6];
  assign column_last  = column_index == (column_size8 ? 3'd7 : 3'd3);
  assign col_start    = half_full[column_half] && column_done[column_half][column_index]
                     && !col_valid && !col_second && !col_capture;
  assign col_load     = col_valid && col_ready;

  assign ftile_rd_en   = col_start || col_second;
  assign ftile_rd_addr = column_size8 ? {1'b0, column_half, column_index, col_second}
                                      : {1'b0, column_half, 1'b0, column_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_half  <= 1'b0;
      column_index <= 3'd0;
      col_second   <= 1'b0;
      col_capture  <= 1'b0;
      col_valid    <= 1'b0;
    end else begin
      col_second  <= col_start && column_size8;
      col_capture <= col_start || col_second;
      if ((col_start && !column_size8) || col_second) begin
        column_index <= column_index + 3'd1;
        if (column_last) begin
          column_index <= 3'd0;
          column_half  <= !column_half;
        end
      end
      if (col_capture && col_capture_end) begin
        col_valid <= 1'b1;
      end else if (col_load) begin
        col_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_start) begin
      col_size8 <= column_size8;
      col_kind  <= vertical_kind(half_desc[column_half][5:3]);
    end
    col_capture_upper <= col_second;
    col_capture_end   <= col_second || (col_start && !column_size8);
    if (col_capture) begin
      for (int half = 0; half < 2; half++) begin
        if (col_capture_upper == 1'(half)) begin
          col_vector[64*half +: 64] <= ftile_rd_data;
        end
      end
    end
  end

  // COLUMN ENGINE
  logic               col_out_valid;
  logic signed [15:0] col_out_data;
  logic [2:0]         col_out_index;
  logic               col_out_last;

  rdo_mac_engine #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_col_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (col_valid),
    .in_ready   (col_ready),
    .in_vector  (col_vector),
    .in_size8   (col_size8),
    .in_kind    (col_kind),
    .in_inverse (1'b0),
    .in_shift   (col_size8 ? 4'd9 : 4'd8),
    .out_valid  (col_out_valid),
    .out_ready  (pc_ready),
    .out_data   (col_out_data),
    .out_index  (col_out_index),
    .out_last   (col_out_last)
  );

  // COEFFICIENT OUTPUT
  logic       out_half;
  logic [2:0] out_column;
  logic       out_size8;
  logic       out_final;

  assign out_size8 = half_desc[out_half][6];
  assign out_final = out_column == (out_size8 ? 3'd7 : 3'd3);
  assign pc_valid  = col_out_valid;
  assign pc_data   = col_out_data;
  assign pc_pos    = out_size8 ? {col_out_index, out_column} : {2'd0, col_out_index[1:0], out_column[1:0]};
  assign pc_last   = col_out_last && out_final;
  assign pc_desc   = half_desc[out_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_half   <= 1'b0;
      out_column <= 3'd0;
    end else if (pc_valid && pc_ready && col_out_last) begin
      out_column <= out_column + 3'd1;
      if (out_final) begin
        out_column <= 3'd0;
        out_half   <= !out_half;
      end
    end
  end

  // COPY QUEUE
  // Base and size of every candidate accepted and not yet copied, in order.
  // The first copy_waiting entries have finished their column pass.
  logic [5:0] queue_base [8];
  logic [7:0] queue_size8;
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic [3:0] copy_waiting;
  logic       column_finish;
  logic       copy_start;

  assign copy_queue_full = queue_count == 4'd8;
  assign column_finish   = pc_valid && pc_ready && pc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= 3'd0;
      queue_read   <= 3'd0;
      queue_count  <= 4'd0;
      copy_waiting <= 4'd0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 3'd1;
      end
      if (copy_start) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count  <= queue_count + 4'(accept) - 4'(copy_start);
      copy_waiting <= copy_waiting + 4'(column_finish) - 4'(copy_start);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_base[queue_write]  <= cand_base;
      queue_size8[queue_write] <= cand_desc[6];
    end
  end

  // COPY CREDIT
  logic       head_size8;
  logic [6:0] head_words;
  logic [6:0] copy_credit;     // free words of the copy ring
  logic       copy_active;

  assign head_size8 = queue_size8[queue_read];
  assign head_words = head_size8 ? 7'd16 : 7'd4;
  assign copy_start = !copy_active && copy_waiting != 4'd0 && copy_credit >= head_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_credit <= 7'd64;
    end else begin
      copy_credit <= copy_credit
                   + (copy_free_valid ? {2'd0, copy_free_words} : 7'd0)
                   - (copy_start ? head_words : 7'd0);
    end
  end

  // COPY READ
  logic [3:0] copy_words_left;
  logic       copy_size8;
  logic       copy_capture;
  logic       copy_capture_last;
  logic       copy_capture_size8;

  assign copy_read = copy_active && !fetch_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active  <= 1'b0;
      copy_capture <= 1'b0;
    end else begin
      copy_capture <= copy_read;
      if (copy_start) begin
        copy_active <= 1'b1;
      end else if (copy_read && copy_words_left == 4'd0) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_source     <= queue_base[queue_read];
      copy_words_left <= head_size8 ? 4'd15 : 4'd3;
      copy_size8      <= head_size8;
    end else if (copy_read) begin
      copy_source     <= copy_source + 6'd1;
      copy_words_left <= copy_words_left - 4'd1;
    end
    copy_capture_last  <= copy_read && copy_words_left == 4'd0;
    copy_capture_size8 <= copy_size8;
  end

  // COPY WRITE
  // The two regfiles sit on opposite edges of the lane, so the read data
  // passes two registers, one to be placed near each macro.
  logic        copy_stage_valid;
  logic        copy_stage_last;
  logic        copy_stage_size8;
  logic [63:0] copy_stage_data;
  logic        copy_write_last;
  logic        copy_write_size8;
  logic        free_size8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_stage_valid <= 1'b0;
      copy_wr_en       <= 1'b0;
      copy_wr_addr     <= 6'd0;
      ring_free_valid  <= 1'b0;
    end else begin
      copy_stage_valid <= copy_capture;
      copy_wr_en       <= copy_stage_valid;
      if (copy_wr_en) begin
        copy_wr_addr <= copy_wr_addr + 6'd1;
      end
      ring_free_valid <= copy_wr_en && copy_write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture) begin
      copy_stage_data  <= tile0_rd_data;
      copy_stage_last  <= copy_capture_last;
      copy_stage_size8 <= copy_capture_size8;
    end
    if (copy_stage_valid) begin
      copy_wr_data     <= copy_stage_data;
      copy_write_last  <= copy_stage_last;
      copy_write_size8 <= copy_stage_size8;
    end
    if (copy_wr_en && copy_write_last) begin
      free_size8 <= copy_write_size8;
    end
  end

  assign ring_free_words = free_size8 ? 5'd16 : 5'd4;

  // RING CHECKS
  // Count words since reset for the assertions alone. Totals are enough
  // because the copy ring and the residual ring are both handled in
  // candidate order.
  //
  // Start the checks after eight cycles of reset, because a gate-level run
  // of the level above starts every flop at random, the reset synchronizers
  // too, and a shorter low can come from that. The initial value of
  // reset_cycles is applied after that start.
`ifndef SYNTHESIS
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on;
  logic [31:0] copy_written;
  logic [31:0] copy_returned;
  logic [31:0] tile_returned;

  always_ff @(posedge clk) begin
    if (!checks_on) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign checks_on = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_written  <= '0;
      copy_returned <= '0;
      tile_returned <= '0;
    end else begin
      copy_written  <= copy_written + 32'(copy_wr_en);
      copy_returned <= copy_returned + (copy_free_valid ? 32'(copy_free_words) : 32'd0);
      tile_returned <= tile_returned + (ring_free_valid ? 32'(ring_free_words) : 32'd0);
      if (checks_on && copy_wr_en) begin
        assert (copy_written - copy_returned < 32'd64)
          else $error("copy ring overwritten at word %0d", copy_wr_addr);
      end
      if (checks_on && ring_free_valid) begin
        assert (tile_returned + 32'(ring_free_words) <= copy_written)
          else $error("residual ring words returned before their copy");
      end
    end
  end
`endif

  // HALF STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full      <= 2'b00;
      column_done[0] <= 8'd0;
      column_done[1] <= 8'd0;
    end else begin
      if (write_take && !write_claimed) begin
        half_full[write_half] <= 1'b1;
      end
      if (pc_valid && pc_ready && pc_last) begin
        half_full[out_half] <= 1'b0;
      end
      if (write_take && write_last_row) begin
        column_done[write_half][row_out_index] <= 1'b1;
      end
      if (col_start) begin
        column_done[column_half][column_index] <= 1'b0;
      end
    end
  end

endmodule
