// Sum of squared errors against the residual copy and the candidate's cost report.
module rdo_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rc_valid,
  output logic        rc_ready,
  input  logic [63:0] rc_data,
  input  logic        rc_last,
  input  logic [42:0] rc_desc,
  input  logic [15:0] rc_rate,
  input  logic        rc_eligible,
  output logic        copy_rd_en,
  output logic [5:0]  copy_rd_addr,
  input  logic [63:0] copy_rd_data,
  output logic        copy_free_valid,
  output logic [4:0]  copy_free_words,
  output logic        cr_valid,
  input  logic        cr_ready,
  output logic [42:0] cr_data
);

  localparam logic [32:0] COST_MAX = '1;

  // BEAT INTAKE
  // One candidate is in the unit at a time, and one sample a cycle enters the
  // pipeline. A beat stays in the inverse path's output register until its
  // fourth sample, so the unit keeps no copy of it. The copy word of the next
  // beat of the same candidate is read with that fourth sample, and only the
  // first beat of a candidate waits a cycle for its word.
  logic        active;         // a candidate has started and is not reported
  logic        got_last;       // its last beat has been taken
  logic        word_valid;     // the copy word of the held beat is in the memory's output
  logic [3:0]  sample_count;   // samples taken, modulo 16
  logic        beat_valid;
  logic        take_beat;
  logic        first_read;
  logic [5:0]  copy_pointer;
  logic        report_done;

  assign beat_valid   = rc_valid && word_valid;
  assign rc_ready     = word_valid && sample_count[1:0] == 2'd3;
  assign take_beat    = rc_valid && rc_ready;
  assign first_read   = rc_valid && !word_valid && !got_last;
  assign copy_rd_en   = first_read || (take_beat && !rc_last);
  assign copy_rd_addr = copy_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      got_last     <= 1'b0;
      word_valid   <= 1'b0;
      sample_count <= '0;
      copy_pointer <= '0;
    end else begin
      if (first_read) begin
        active <= 1'b1;
      end else if (report_done) begin
        active <= 1'b0;
      end
      if (take_beat && rc_last) begin
        got_last <= 1'b1;
      end else if (report_done) begin
        got_last <= 1'b0;
      end
      if (first_read) begin
        word_valid <= 1'b1;
      end else if (take_beat && rc_last) begin
        word_valid <= 1'b0;
      end
      if (beat_valid) begin
        sample_count <= sample_count + 4'd1;
      end
      if (copy_rd_en) begin
        copy_pointer <= copy_pointer + 6'd1;
      end
    end
  end

  // CANDIDATE FIELDS
  // They follow the stream until the last beat is taken. Between two beats of
  // a candidate the inverse path keeps its slot, so the fields never change.
  logic [2:0]  slot;
  logic [2:0]  candidate;
  logic [2:0]  tag;
  logic        eligible;

  always_ff @(posedge clk) begin
    if (!got_last) begin
      slot      <= rc_desc[42:40];
      candidate <= rc_desc[5:3];
      tag       <= rc_desc[2:0];
      eligible  <= rc_eligible;
    end
  end

  // LAMBDA TIMES RATE
  // Shift and add, one rate bit with each of the first 16 samples, so lambda
  // is read from the held beat's descriptor and needs no register. A 4x4
  // candidate has exactly 16 samples, so the product is complete before any
  // SSE is.
  logic        multiply_busy;
  logic [23:0] lambda;
  logic [23:0] product_high;
  logic [15:0] product_low;      // the rate, shifted out as product bits come in
  logic [24:0] partial_sum;
  logic [31:0] rate_cost;        // (lambda x rate) >> 8

  assign lambda      = rc_desc[39:16];
  assign partial_sum = 25'(product_high) + (product_low[0] ? 25'(lambda) : 25'd0);
  assign rate_cost   = {product_high, product_low[15:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
    end else if (first_read) begin
      multiply_busy <= 1'b1;
    end else if (beat_valid && sample_count == 4'd15) begin
      multiply_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      product_high <= '0;
      product_low  <= rc_rate;
    end else if (multiply_busy && beat_valid) begin
      product_high <= partial_sum[24:1];
      product_low  <= {partial_sum[0], product_low[15:1]};
    end
  end

  // SQUARED ERROR PIPELINE
  // A cycle without a sample sends a zero difference down the pipeline, so
  // the stages need no valid bits and the sum adds in every cycle. The square
  // is formed from the two bytes of the magnitude, as high^2, high x low and
  // low^2, and added into the sum without a register of its own.
  logic signed [15:0] original;
  logic signed [15:0] reconstructed;
  logic signed [16:0] diff;
  logic               diff_last;
  logic        [15:0] magnitude;
  logic               magnitude_last;
  logic        [15:0] high_square;
  logic        [15:0] cross_product;
  logic        [15:0] low_square;
  logic               product_last;
  logic        [23:0] sse_low;
  logic         [1:0] sse_carry;
  logic        [13:0] sse_high;        // takes the carry out of sse_low a cycle late
  logic               sse_last;

  assign original      = copy_rd_data[16*sample_count[1:0] +: 16];
  assign reconstructed = rc_data[16*sample_count[1:0] +: 16];

  always_ff @(posedge clk) begin
    diff           <= beat_valid ? 17'(original) - 17'(reconstructed) : '0;
    diff_last      <= take_beat && rc_last;
    magnitude      <= diff[16] ? 16'(-diff) : diff[15:0];
    magnitude_last <= diff_last;
    high_square    <= magnitude[15:8] * magnitude[15:8];
    cross_product  <= magnitude[15:8] * magnitude[7:0];
    low_square     <= magnitude[7:0] * magnitude[7:0];
    product_last   <= magnitude_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sse_last <= 1'b0;
    end else begin
      sse_last <= product_last;
    end
  end

  // The sum is kept in two halves. The carry out of the low half reaches the
  // high half a cycle later, which the finish covers.
  always_ff @(posedge clk) begin
    if (!active) begin
      sse_low   <= '0;
      sse_carry <= '0;
      sse_high  <= '0;
    end else begin
      {sse_carry, sse_low} <= 26'(sse_low) + 26'({high_square[7:0], low_square}) + 26'({cross_product[14:0], 9'd0});
      sse_high             <= sse_high + 14'(high_square[15:8]) + 14'(cross_product[15]) + 14'(sse_carry);
    end
  end

  // FINISH
  // The cost is formed in halves of 24 and 15 bits over the two cycles after
  // the last square is added, then waits in the report register until the
  // control takes it.
  logic        sum_wait;
  logic        sum_valid;
  logic [23:0] cost_low;
  logic        cost_carry;
  logic [14:0] cost_high;
  logic [38:0] cost_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_wait  <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sum_wait <= sse_last;
      if (sum_wait) begin
        sum_valid <= 1'b1;
      end else if (report_done) begin
        sum_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    {cost_carry, cost_low} <= 25'(sse_low) + 25'(rate_cost[23:0]);
    cost_high              <= 15'(sse_high) + 15'(rate_cost[31:24]) + 15'(cost_carry);
  end

  assign cost_sum = {cost_high, cost_low};

  assign report_done = sum_valid && (!cr_valid || cr_ready);

  // REPORT AND COPY CREDITS
  // The copy words go back once the last beat has been taken, rather than
  // with the report, because the residual copies bound the lane's throughput.
  // The last word has been used by then, and the forward path sees the
  // credit two cycles later at the earliest.
  logic [32:0] cost;

  assign cost = cost_sum[38:33] != '0 ? COST_MAX : cost_sum[32:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid        <= 1'b0;
      copy_free_valid <= 1'b0;
    end else begin
      if (report_done) begin
        cr_valid <= 1'b1;
      end else if (cr_ready) begin
        cr_valid <= 1'b0;
      end
      copy_free_valid <= take_beat && rc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (report_done) begin
      cr_data <= {cost, eligible, tag, candidate, slot};
    end
    if (take_beat && rc_last) begin
      copy_free_words <= rc_desc[6] ? 5'd16 : 5'd4;
    end
  end

endmodule
